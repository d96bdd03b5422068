#!/usr/bin/env python3
"""Compare the flow's endpoint slack with sign-off's on sign-off's worst endpoints.

usage: slack_compare.py max|min COUNT BOUND_PS SIGNOFF_STA_TSV NAME=TABLE[@CORNER] ...

The first table is the flow's prediction: it fails the comparison if it reads
any of sign-off's worst COUNT endpoints more than BOUND_PS better than
sign-off, or the worst slack among them more than BOUND_PS away from
sign-off's. The other tables are shown beside it.
"""

import sys


def signoff_slack(path):
    """Worst slack per (side, pin) from sign-off's timing facts, in ns."""
    slacks = {}
    with open(path) as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            key = (fields[1], fields[5])
            slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
    return slacks


def flow_slack(path, corner=""):
    """Worst slack per (side, pin) from the flow's endpoint table, in ns."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in ("max", "min"):
                continue
            if len(fields) not in (3, 4):
                sys.exit(f"slack_compare: unreadable line in {path}: {line.strip()}")
            if (fields[3] if len(fields) == 4 else "") != corner:
                continue
            key = (fields[0], fields[2])
            slacks[key] = min(float(fields[1]), slacks.get(key, float("inf")))
    return slacks


def main(side, count, bound, signoff_path, *tables):
    count = int(count)
    bound = float(bound)
    signoff = signoff_slack(signoff_path)
    worst = sorted((key for key in signoff if key[0] == side), key=signoff.get)[:count]
    if len(worst) < count:
        sys.exit(f"slack_compare: only {len(worst)} {side} endpoints in {signoff_path}")

    # Read each table and its corner
    flows = []
    for entry in tables:
        name, path = entry.split("=", 1)
        path, _, corner = path.partition("@")
        slacks = flow_slack(path, corner)
        missing = [key for key in worst if key not in slacks]
        if missing:
            sys.exit(f"slack_compare: {len(missing)} of sign-off's endpoints are not in {name}, "
                     f"such as {missing[0][1]}")
        flows.append((name, slacks))

    # Print the worst ends
    print(f"{'endpoint':56s} {'sign-off':>9s}" + "".join(f" {name:>12s}" for name, _ in flows))
    for key in worst[:8]:
        print(f"{key[1][:56]:56s} {1000 * signoff[key]:9.1f}"
              + "".join(f" {1000 * slacks[key]:12.1f}" for _, slacks in flows))

    # Summarize the errors, flow minus sign-off
    print(f"{count} worst {side} endpoints, flow minus sign-off in ps:")
    verdicts = []
    for name, slacks in flows:
        errors = sorted(1000 * (slacks[key] - signoff[key]) for key in worst)
        worst_error = 1000 * (min(slacks[key] for key in worst) - signoff[worst[0]])
        print(f"  {name:12s} mean {sum(errors) / len(errors):+6.1f}  most pessimistic {errors[0]:+6.1f}"
              f"  most optimistic {errors[-1]:+6.1f}  worst slack {worst_error:+6.1f}")
        verdicts.append(errors[-1] <= bound and abs(worst_error) <= bound)
    if not verdicts[0]:
        print(f"slack_compare: FAIL, {flows[0][0]} is more than {bound:g} ps off sign-off")
        sys.exit(1)
    print(f"slack_compare: PASS, {flows[0][0]} is within {bound:g} ps of sign-off")


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(__doc__.strip().splitlines()[2])
    main(*sys.argv[1:])
