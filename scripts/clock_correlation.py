#!/usr/bin/env python3
"""Compares the routed top's clock arrivals read from the flow's extraction with those read from sign-off's
parasitics of the same layout: for each clock gate and feeder the latest register, for each partition its clock
pin, and the mean over the top's registers in groups."""
import argparse
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("group", "pin"):
                sys.exit(f"clock correlation: FAIL {path}:{number} is not kind, name, count, earliest, latest, sum")
            rows[fields[1]] = (fields[0], int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    if not any(row[0] == "group" for row in rows.values()):
        sys.exit(f"clock correlation: FAIL {path} holds no group")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    args = parser.parse_args()
    flow, signoff = load(args.flow), load(args.signoff)
    if set(flow) != set(signoff):
        sys.exit(f"clock correlation: FAIL the tables name other groups: {sorted(set(flow) ^ set(signoff))[:5]}")
    print(f"{'group or pin':<52} {'count':>5} {'flow latest':>11} {'sign-off':>9} {'difference':>10}")
    for name in sorted(flow, key=lambda name: (flow[name][0] == "pin", name)):
        kind, count, _, late, _ = flow[name]
        print(f"{name:<52} {count:>5} {late:>11.1f} {signoff[name][3]:>9.1f} {signoff[name][3] - late:>+10.1f}")
    means = []
    for rows in (flow, signoff):
        groups = [row for row in rows.values() if row[0] == "group"]
        means.append(sum(row[4] for row in groups) / sum(row[1] for row in groups))
    count = sum(row[1] for row in flow.values() if row[0] == "group")
    print(f"{'mean of the top registers in groups':<52} {count:>5} {means[0]:>11.1f} {means[1]:>9.1f} "
          f"{means[1] - means[0]:>+10.1f}")


if __name__ == "__main__":
    main()
