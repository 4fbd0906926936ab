#!/usr/bin/env python3
"""Flow scripts never write a database after extracting parasitics in the same session.

extract_parasitics orders every net's wires again in memory (odb orderWires), which does not
keep their geometry: a database written after it carries wires that a later detailed route
reads as violations (the ECO's first stage at 04fb387, run make-signoff-04fb387). Each Tcl
script under the folders given is read in order; a write_db or orfs_write_db after an
extract_parasitics in the same script fails the check. A script sourced by another is read on
its own, so the rule holds per file; a folder without any Tcl script fails too.

Usage: check.py FOLDER...   (exit 0 on pass, 1 on a miss, 2 when nothing could be read)
"""
import pathlib
import re
import sys

EXTRACT = re.compile(r"^\s*extract_parasitics\b")
WRITE = re.compile(r"^\s*(orfs_write_db|write_db)\b")


def misses(path):
    found = []
    extracted_at = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if EXTRACT.search(code):
            extracted_at = number
        elif WRITE.search(code) and extracted_at is not None:
            found.append(f"{path}:{number}: database written after extract_parasitics at line {extracted_at}")
    return found


def main(folders):
    if not folders:
        print("usage: check.py FOLDER...", file=sys.stderr)
        return 2
    scripts = []
    for folder in folders:
        root = pathlib.Path(folder)
        if not root.is_dir():
            print(f"FAIL: no folder {folder}")
            return 2
        scripts += sorted(root.rglob("*.tcl"))
    if not scripts:
        print(f"FAIL: no Tcl script under {' '.join(folders)}")
        return 2
    found = [m for path in scripts for m in misses(path)]
    for line in found:
        print(line)
    extracting = sum(1 for p in scripts if any(EXTRACT.search(l) for l in p.read_text().splitlines()))
    print(f"{'FAIL' if found else 'PASS'}: {len(scripts)} scripts read, {extracting} extract parasitics,"
          f" {len(found)} write a database after it")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
