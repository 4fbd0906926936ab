import argparse
import hashlib
import json
import os
import subprocess
import sys
from datetime import datetime, timezone


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", nargs="*", default=[])
    args = parser.parse_args()

    files = []
    for folder, _, names in sorted(os.walk(args.views)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            if os.path.abspath(path) == os.path.abspath(args.out) or name.endswith(".tmp"):
                continue
            files.append({"path": os.path.relpath(path, args.views), "bytes": os.path.getsize(path),
                          "sha256": digest(path)})
    if not files:
        sys.exit(f"manifest: no view in {args.views}")

    # Untracked files count too: a new script changes what the views are made by
    changes = git("status", "--porcelain").splitlines()
    manifest = {
        "run": args.run,
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changes),
        "changes": changes,
        "written": datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "sources": [{"path": path, "bytes": os.path.getsize(path), "sha256": digest(path)} for path in args.source],
        "files": files,
    }
    with open(args.out + ".tmp", "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"{args.out}: {len(files)} views, commit {manifest['commit'][:7]}{' (dirty)' if changes else ''}, "
          f"run {args.run}")


if __name__ == "__main__":
    main()
