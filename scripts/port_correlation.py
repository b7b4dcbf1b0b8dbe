#!/usr/bin/env python3
"""Compares the slack of the top's input-port ends as the flow's extraction gives it with the slack that the same
timer reads from sign-off's parasitics, by port group, and names the ends nearest to failing."""
import argparse
import statistics
import sys


def load(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"port correlation: FAIL {path}:{number} is not end, start, slack")
            ends[fields[0]] = (fields[1], float(fields[2]))
    if not ends:
        sys.exit(f"port correlation: FAIL {path} holds no end")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs=3, action="append", metavar=("NAME", "FLOW", "SIGNOFF"), required=True)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    for name, flow_path, signoff_path in args.check:
        flow, signoff = load(flow_path), load(signoff_path)
        common = sorted(end for end in flow if end in signoff and flow[end][0] == signoff[end][0])
        missing = len(set(flow) ^ set(signoff))
        if not common:
            sys.exit(f"port correlation: FAIL {name}: no end in both tables")
        print(f"{name}: {len(common)} ends in both ({missing} in one table only, or from another start); "
              "flow minus sign-off's parasitics, ps")
        groups = {}
        for end in common:
            groups.setdefault(flow[end][0].split("[")[0], []).append(flow[end][1] - signoff[end][1])
        print(f"  {'port':<20} {'ends':>5} {'median':>7} {'min':>7} {'max':>7}")
        for group, diffs in sorted(groups.items()):
            print(f"  {group:<20} {len(diffs):>5} {statistics.median(diffs):>7.1f} {min(diffs):>7.1f} {max(diffs):>7.1f}")
        for end in sorted(common, key=lambda end: signoff[end][1])[:args.worst]:
            print(f"  worst: {end} from {flow[end][0]}: flow {flow[end][1]:.1f}, sign-off's parasitics {signoff[end][1]:.1f}")


if __name__ == "__main__":
    main()
