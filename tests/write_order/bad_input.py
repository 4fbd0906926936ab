#!/usr/bin/env python3
"""Bad-input test of check.py: a script that extracts and then writes its database, as the
ECO's first stage did at 04fb387, must fail; the same lines in the other order must pass; an
empty folder must fail as unreadable."""
import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).with_name("check.py")
EXTRACT = "define_process_corner -ext_model_index 0 X\nextract_parasitics -ext_model_file rules\nwrite_spef a.spef\n"
WRITE = "orfs_write_db $::env(RESULTS_DIR)/eco_route.odb\nwrite_sdc eco_route.sdc\n"
CASES = [
    ("write after extraction", EXTRACT + WRITE, 1),
    ("write before extraction", WRITE + EXTRACT, 0),
    ("no script", None, 2),
]


def main():
    failed = 0
    for label, text, expected in CASES:
        with tempfile.TemporaryDirectory() as folder:
            if text is not None:
                pathlib.Path(folder, "stage.tcl").write_text(text)
            result = subprocess.run([sys.executable, str(CHECK), folder], capture_output=True, text=True)
        ok = result.returncode == expected
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} {label}: exit {result.returncode}, expected {expected}")
    print("PASS" if not failed else f"FAIL: {failed} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
