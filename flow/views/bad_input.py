import argparse
import os
import shutil
import subprocess
import sys


def truncated_liberty(views):
    # The tile's SS Liberty cut off halfway, as a copy interrupted mid-file would leave it
    path = os.path.join(views, "mac_tile", "mac_tile_ss.lib")
    text = open(os.path.realpath(path)).read()
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text[:len(text) // 2])
    return ["liberty_openroad_mac_tile_ss", "liberty_sta_mac_tile_ss", "timing_mysid"]


def missing_spef(views):
    os.remove(os.path.join(views, "mysid", "mysid_slow.spef"))
    return ["file mysid/mysid_slow.spef", "timing_mysid"]


CASES = {"truncated_liberty": truncated_liberty, "missing_spef": missing_spef}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]

    missed = 0
    for name, plant in CASES.items():
        # Links to the views, with the one fault planted in place of its link
        case = os.path.join(args.work, name)
        shutil.rmtree(case, ignore_errors=True)
        copy = os.path.join(case, "views")
        for folder, _, files in os.walk(args.views):
            target = os.path.join(copy, os.path.relpath(folder, args.views))
            os.makedirs(target, exist_ok=True)
            for file in files:
                os.symlink(os.path.abspath(os.path.join(folder, file)), os.path.join(target, file))
        expected = plant(copy)

        result = subprocess.run(command + ["--views", copy, "--work", os.path.join(case, "read_back")],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(case, "read_back.log"), "w") as stream:
            stream.write(output)
        failed = [line[5:].split(":")[0] for line in output.splitlines() if line.startswith("FAIL ")]
        unseen = [check for check in expected if check not in failed]
        if result.returncode == 0 or unseen:
            print(f"FAIL bad input {name}: read-back exit {result.returncode}, "
                  f"did not fail {', '.join(unseen) or 'as a whole'}")
            missed += 1
        else:
            print(f"PASS bad input {name}: read-back failed on {', '.join(failed)}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
