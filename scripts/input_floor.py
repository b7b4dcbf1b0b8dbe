#!/usr/bin/env python3
"""The partitions' minimum input delays against what the top delivers.

Each partition constraint file times its inputs' earliest data from its reference register's early clock plus a
minimum input delay. For every mode this reads, at the fast corner, the earliest arrival at each input's first
cell pin twice: in the partition alone under its own constraints (what the budget assumes) and flat in the top
with that mode's top constraints (what the top delivers), both counted from the same reference register. The
budget holds where the top's data comes no sooner than the partition assumes; the figure printed for each group
is the smallest difference, and a negative one fails.
"""

import argparse
import concurrent.futures
import sys
from pathlib import Path

from netlist import NetlistError, read_netlist, run_name
from session import SessionError, run_session


def group_of(port):
    return "scan_in" if port.startswith("scan_in") else "data"


# partition inputs that the top drives from a tie cell or a constant carry no data, so no floor applies to them
def tied_inputs(top_netlist, instances):
    modules = read_netlist(top_netlist)
    top = modules.get("btree_top")
    if top is None:
        raise NetlistError(f"{top_netlist}: no module btree_top")
    tied_nets = {bit for cell, _, pins in top.instances if cell.startswith("TIE")
                 for bits in pins.values() for bit in bits}
    tied = set()
    for cell, name, pins in top.instances:
        if name not in instances:
            continue
        for port, bits in pins.items():
            if len(bits) == 1 and (bits[0].startswith("'") or bits[0] in tied_nets):
                tied.add((name, port))
    return tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True, help="the timer's command line, taking a script")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--instances", nargs="+", default=[f"u_engine{i}" for i in range(8)])
    parser.add_argument("--libs", nargs="+", required=True, help="the fast corner's Liberty files")
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "TOP_SDC", "ENGINE_SDC"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.engine_netlist, args.engine_spef, args.top_netlist, args.top_spef] + args.libs:
            run_name(path)
        for _, top_sdc, engine_sdc in args.mode:
            run_name(top_sdc)
            run_name(engine_sdc)
        tied = tied_inputs(args.top_netlist, args.instances)
    except NetlistError as error:
        print(f"FAIL input_floor: cannot run: {error}")
        sys.exit(1)

    faults = []
    assumed = {}
    for engine_sdc in sorted({mode[2] for mode in args.mode}):
        name = Path(engine_sdc).stem
        environment = {"CHECK_LIBS": " ".join(args.libs), "CHECK_NETLISTS": args.engine_netlist,
                       "CHECK_DESIGN": "btree_engine", "CHECK_SPEF": f"{args.engine_spef} .", "CHECK_SDC": engine_sdc}
        try:
            checks = run_session(args.runner, "scripts/input_floor_block.tcl", environment, work / f"{name}.log")
        except SessionError as error:
            print(f"FAIL input_floor {name}: {error}")
            sys.exit(1)
        for key in ("error", "unreached"):
            for words in checks.get(key, []):
                faults.append(f"{name}: {key} {' '.join(words)}")
        if "reference" not in checks or not checks.get("assumed"):
            print(f"FAIL input_floor {name}: the partition session gave no reference register or no inputs")
            sys.exit(1)
        reference = checks["reference"][0][0]
        pins = {words[0]: (words[1], float(words[2])) for words in checks["assumed"]}
        (work / f"{name}.pins").write_text("".join(f"{port} {pin}\n" for port, (pin, _) in sorted(pins.items())))
        assumed[engine_sdc] = (reference, pins)
        print(f"input_floor {name}: {len(pins)} inputs, reference register {reference}")

    def flat(mode):
        name, top_sdc, engine_sdc = mode
        reference, pins = assumed[engine_sdc]
        environment = {"CHECK_LIBS": " ".join(args.libs),
                       "CHECK_NETLISTS": f"{args.engine_netlist} {args.top_netlist}", "CHECK_DESIGN": "btree_top",
                       "CHECK_SPEF": " ".join([args.top_spef, "."] + [p for i in args.instances for p in (args.engine_spef, i)]),
                       "CHECK_SDC": top_sdc, "CHECK_BOUNDARY": " ".join(args.instances),
                       "CHECK_REFERENCE": reference, "CHECK_PINS": str(work / f"{Path(engine_sdc).stem}.pins")}
        return run_session(args.runner, "scripts/input_floor_flat.tcl", environment, work / f"flat_{name}.log")

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.mode)) as pool:
        futures = {mode[0]: pool.submit(flat, mode) for mode in args.mode}
    for name, top_sdc, engine_sdc in args.mode:
        try:
            checks = futures[name].result()
        except SessionError as error:
            faults.append(f"{name}: {error}")
            continue
        _, pins = assumed[engine_sdc]
        tied_pins = {f"{instance}/{pins[port][0]}" for instance, port in tied if port in pins}
        skipped = 0
        for words in checks.get("missing", []):
            if words[0] in tied_pins:
                skipped += 1
            else:
                faults.append(f"{name}: no {words[0]} in the flat netlist")
        if skipped != len(tied_pins):
            faults.append(f"{name}: {len(tied_pins)} tied partition inputs, {skipped} of them without data")
        if tied_pins:
            ports = sorted({port for _, port in tied if port in pins})
            print(f"input_floor {name}: {skipped} partition inputs tied by the top, no floor applies: {' '.join(ports)}")
        worst = {}
        seen = 0
        for instance, port, actual in checks.get("actual", []):
            if port not in pins:
                faults.append(f"{name}: {instance}/{port} is not a partition input")
                continue
            seen += 1
            spare = float(actual) - pins[port][1]
            group = group_of(port)
            if group not in worst or spare < worst[group][0]:
                worst[group] = (spare, f"{instance}/{port}", float(actual), pins[port][1])
        expected = len(pins) * len(args.instances) - len(tied_pins)
        if seen != expected:
            faults.append(f"{name}: {seen} of {expected} partition inputs measured")
        for group, (spare, where, actual, budget) in sorted(worst.items()):
            print(f"input_floor {name} {group}: {spare:+.1f} ps from the partition's budget to the top's earliest data, "
                  f"at {where} ({actual:.1f} ps after the reference register's early clock, where the partition assumes "
                  f"{budget:.1f})")
            if spare < 0:
                faults.append(f"{name} {group}: {where} comes {-spare:.1f} ps before the partition's budget")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"input_floor: pass, {len(args.mode)} modes")


if __name__ == "__main__":
    main()
