#!/usr/bin/env python3
# Flat timing verdict
import argparse
import sys
from pathlib import Path

COLUMNS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path}: unreadable line '{line}'")
        values[fields[0]] = fields[1]
    return values


def main():
    parser = argparse.ArgumentParser(description="Pass only when every mode and corner ran and met")
    parser.add_argument("out_dir", help="folder holding one MODE_CORNER folder for each session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    # Read every session's result
    failed = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode} at {corner}"
            path = Path(args.out_dir) / f"{mode}_{corner}" / "result.txt"
            try:
                values = read_result(path)
            except (OSError, ValueError) as error:
                print(f"flat_timing: FAIL {session} did not run ({error})")
                failed.append(session)
                continue
            if values.get("complete") != "1":
                print(f"flat_timing: FAIL {session} stopped before timing (see its log)")
                failed.append(session)
                continue
            try:
                figures = [float(values[column]) for column in COLUMNS]
                unannotated = int(values["unannotated_loaded"]) + int(values["partially_annotated"])
                failures = int(values["failed"])
            except (KeyError, ValueError) as error:
                print(f"flat_timing: FAIL {session} left an incomplete result ({error})")
                failed.append(session)
                continue
            met = failures == 0 and figures[0] >= 0 and figures[2] >= 0 and unannotated == 0
            if not met:
                failed.append(session)
            rows.append((mode, corner, *figures, unannotated, "met" if met else "failed"))

    # Print the table in ps
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
          f"{'hold TNS':>12} {'unannotated':>11}  verdict")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, verdict in rows:
        print(f"{mode:6} {corner:6} {setup_wns:10.2f} {setup_tns:12.2f} {hold_wns:10.2f} "
              f"{hold_tns:12.2f} {unannotated:11d}  {verdict}")

    sessions = len(args.modes) * len(args.corners)
    if failed:
        print(f"flat_timing: FAIL {len(failed)} of {sessions} sessions failed or did not run: {', '.join(failed)}")
        return 1
    print(f"flat_timing: PASS all {sessions} sessions ran and met setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
