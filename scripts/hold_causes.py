#!/usr/bin/env python3

import argparse
import csv
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import NetlistError, run_name
from session import SessionError, run_session

CLASSES = [
    ("input", "input port to register"),
    ("output", "register to output port"),
    ("from_partition", "partition to top register"),
    ("to_partition", "top register to partition"),
    ("partition_pair", "partition to partition"),
    ("same_group", "register to register, one group"),
    ("later", "across groups, capture later"),
    ("earlier", "across groups, capture not later"),
    ("untimed", "no timed hold path"),
]

PATH_FIELDS = ["head", "slack", "delay", "on_path", "hold_delay", "hold_count", "endpoints", "start_kind", "start",
               "start_clock", "launch_pin", "launch_group", "launch", "launch_late", "end_kind", "end", "end_clock",
               "capture_pin", "capture_group", "capture", "crpr", "margin"]


def label(group):
    group = group.replace("\\", "")
    gate = re.match(r"^u_(\w+)\.(.*)\.u_clock_gate\.u_icg$", group)
    if gate:
        return f"{gate.group(2)} gate ({gate.group(1)})"
    feed = re.match(r"^clock_(feed|gates|branch|pin|drop)_(\d)(?:_(north|south))?$", group)
    if feed:
        return " ".join(word for word in ("column", feed.group(2), feed.group(3), feed.group(1)) if word)
    if group == "u_fab_clock_mux.u_mux":
        return "fab_clk tree"
    if group == "port clk":
        return "ungated tree"
    if group.endswith(".u_icg"):
        return f"{group[:-len('.u_icg')]} gate"
    return group


def kind(group):
    name = label(group)
    for word, title in (("ungated", "ungated tree"), ("memory", "memory"), ("gate", "clock gate"),
                        ("feed", "register feed"), ("fab_clk", "fab_clk tree"), ("u_engine", "partition")):
        if word in name:
            return title
    return name


def number(text):
    return None if text in ("none", "") else float(text)


def read_scene(path):
    chains, paths, untimed, groups, references, latency = {}, {}, set(), {}, {}, None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        tag = words[0]
        if tag == "CHAIN" and len(words) == 7:
            chains[words[1]] = {"count": int(words[2]), "area": float(words[3]), "source": words[4],
                                "loads": int(words[5]), "members": words[6].split(",")}
        elif tag == "PATH" and len(words) == len(PATH_FIELDS) + 1:
            record = dict(zip(PATH_FIELDS, words[1:]))
            for key in ("slack", "delay", "hold_delay", "launch", "launch_late", "capture", "crpr", "margin"):
                record[key] = number(record[key])
            for key in ("on_path", "hold_count", "endpoints"):
                record[key] = int(record[key])
            paths.setdefault(record["head"], []).append(record)
        elif tag == "UNTIMED" and len(words) == 2:
            untimed.add(words[1])
        elif tag == "GROUP" and len(words) == 6:
            groups[words[1]] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
        elif tag == "REFERENCE" and len(words) == 5:
            references[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif tag == "LATENCY" and len(words) == 3:
            latency = (float(words[1]), float(words[2]))
        else:
            raise ValueError(f"{path}:{line_number}: unparsed line: {line[:120]}")
    return chains, paths, untimed, groups, references, latency


def classify(path):
    start, end = path["start_kind"], path["end_kind"]
    if start == "port":
        return "input"
    if end == "port":
        return "output"
    if start == "partition" and end == "partition":
        return "partition_pair"
    if start == "partition":
        return "from_partition"
    if end == "partition":
        return "to_partition"
    if path["launch_group"] == path["capture_group"]:
        return "same_group"
    difference = arrival_difference(path)
    return "later" if difference is not None and difference > 0 else "earlier"


def arrival_difference(path):
    if path["launch_late"] is None or path["capture"] is None:
        return None
    return path["capture"] - path["launch_late"]


def check_skew(path):
    if path["launch"] is None or path["capture"] is None:
        return None
    return path["capture"] + path["crpr"] - path["launch"]


def needed_share(path, margin, without_difference=False):
    # share of the hold buffers on the path that the check needs, in whole buffers of the path's mean delay: the
    # margin less the slack without any of them; without_difference takes a later capture's arrival difference
    # off first
    if path["hold_count"] == 0 or path["hold_delay"] <= 0:
        return None
    need = margin - (path["slack"] - path["hold_delay"])
    if without_difference:
        need -= max(0.0, arrival_difference(path) or 0.0)
    buffers = math.ceil(need / (path["hold_delay"] / path["hold_count"]) - 1e-6) if need > 0 else 0
    return min(buffers, path["hold_count"]) / path["hold_count"]


def worst_share(timed, margin, without_difference=False, modes=None):
    shares = [needed_share(path, margin, without_difference) for scene, path in timed
              if modes is None or scene.split()[0] in modes]
    shares = [share for share in shares if share is not None]
    return max(shares) if shares else 0.0


def binding(timed, margin):
    # the path that needs the chain most, and of those the one with the least slack
    return max(timed, key=lambda item: (needed_share(item[1], margin) or 0.0, -item[1]["slack"], item[0]))


def pair_label(path):
    launch = label(path["launch_group"])
    if path["start_kind"] == "port":
        launch = f"{path['start_clock']} input (reference in {launch})"
    capture = label(path["capture_group"])
    if path["end_kind"] == "port":
        capture = f"{path['end_clock']} output (reference in {capture})"
    return launch, capture


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def spread(values):
    if not values:
        return "--"
    return f"{statistics.median(values):+.0f} ({min(values):+.0f} to {max(values):+.0f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True, help="the timer's command line, taking a script")
    parser.add_argument("--name", required=True, help="name of the results in the work folder")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", help="the database's parasitics; without them, wires are estimated from placement")
    parser.add_argument("--margin", type=float, required=True, help="the hold margin of the repair, ps")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"))
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        run = run_name(args.db) + (f", {run_name(args.spef)}" if args.spef else ", wires estimated")
        for corner in args.corner:
            if len(corner) < 2:
                raise NetlistError(f"corner {corner[0]} has no Liberty")
            for path in corner[1:]:
                run_name(path)
        for _, sdc in args.mode:
            run_name(sdc)
    except NetlistError as error:
        print(f"FAIL hold_causes {args.name}: cannot run: {error}")
        sys.exit(1)

    # one session a mode and corner
    scenes = {}
    wns = {}
    unclocked = {}
    for mode, sdc in args.mode:
        for corner, *libs in args.corner:
            scene = f"{mode} {corner}"
            out = work / f"{args.name}_{mode}_{corner}.txt"
            environment = {"HOLD_LIBS": " ".join(libs), "HOLD_DB": args.db, "HOLD_SPEF": args.spef or "",
                           "HOLD_SDC": sdc, "HOLD_OUT": str(out)}
            try:
                out.unlink(missing_ok=True)
                checks = run_session(args.runner, "scripts/hold_causes.tcl", environment,
                                     work / f"{args.name}_{mode}_{corner}.log")
                scenes[scene] = read_scene(out)
                counted = int(checks["buffers"][0][0])
                wns[scene] = float(checks["hold_wns"][-1][0])
                unclocked[scene] = int(checks["unclocked"][0][0])
                unannotated = int(checks["unannotated"][0][0])
            except (SessionError, KeyError, IndexError, ValueError, OSError) as error:
                print(f"FAIL hold_causes {args.name} {scene}: {error}")
                sys.exit(1)
            chains = scenes[scene][0]
            if sum(chain["count"] for chain in chains.values()) != counted:
                print(f"FAIL hold_causes {args.name} {scene}: chains hold "
                      f"{sum(chain['count'] for chain in chains.values())} of {counted} hold buffers")
                sys.exit(1)
            if args.spef and unannotated:
                print(f"FAIL hold_causes {args.name} {scene}: {unannotated} loaded drivers without parasitics")
                sys.exit(1)
            timed = sum(1 for head in chains if head in scenes[scene][1])
            print(f"{args.name} {scene}: {counted} hold buffers in {len(chains)} chains, {timed} with a hold path  "
                  f"[{run}]")

    first = next(iter(scenes.values()))[0]
    for scene, (chains, paths, untimed, *_) in scenes.items():
        if set(chains) != set(first) or set(paths) | untimed != set(chains):
            print(f"FAIL hold_causes {args.name} {scene}: the chains differ between sessions or lack a result")
            sys.exit(1)

    # each chain by the path through it that needs it most, and the share of its buffers that the paths need as
    # they stand, with no arrival difference, with the test modes needing no more than functional mode, and both
    functional = {mode for mode, _ in args.mode if mode == "func"}
    test_modes = bool(functional) and len(functional) < len(args.mode)
    rows = []
    for head, chain in sorted(first.items()):
        timed = [(scene, path) for scene, (_, paths, *_) in scenes.items() for path in paths.get(head, [])]
        row = {"head": head, **chain, "class": "untimed", "scene": "--", "path": None}
        if timed:
            scene, path = binding(timed, args.margin)
            row.update({"class": classify(path), "scene": scene, "path": path})
        share = worst_share(timed, args.margin)
        row["needed"] = chain["count"] * share
        row["saved_difference"] = chain["count"] * (share - worst_share(timed, args.margin, True))
        if test_modes:
            row["saved_test"] = chain["count"] * (share - worst_share(timed, args.margin, False, functional))
            row["saved_both"] = chain["count"] * (share - worst_share(timed, args.margin, True, functional))
        else:
            row["saved_test"] = row["saved_both"] = 0.0
        rows.append(row)

    # chains, one a row
    with open(work / f"{args.name}_chains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["head", "buffers", "area_um2", "class", "scene", "slack_ps", "chain_delay_ps",
                         "hold_delay_ps", "start", "launch_group", "launch_ps", "end", "capture_group", "capture_ps",
                         "difference_ps", "check_skew_ps", "needed", "saved_difference", "saved_test", "saved_both"])
        for row in rows:
            path = row["path"] or {}
            difference = arrival_difference(path) if path else None
            skew = check_skew(path) if path else None
            writer.writerow([row["head"], row["count"], f"{row['area']:.4f}", row["class"], row["scene"],
                             path.get("slack", ""), path.get("delay", ""), path.get("hold_delay", ""),
                             path.get("start", ""), label(path.get("launch_group", "")), path.get("launch_late", ""),
                             path.get("end", ""), label(path.get("capture_group", "")), path.get("capture", ""),
                             "" if difference is None else f"{difference:.1f}", "" if skew is None else f"{skew:.1f}",
                             f"{row['needed']:.2f}", f"{row['saved_difference']:.2f}", f"{row['saved_test']:.2f}",
                             f"{row['saved_both']:.2f}"])

    def totals(members):
        buffers = sum(row["count"] for row in members)
        timed = [row for row in members if row["path"]]
        differences = [arrival_difference(row["path"]) for row in timed]
        skews = [check_skew(row["path"]) for row in timed]
        unknown = sum(1 for value in differences if value is None)
        known = [value for value in differences if value is not None]
        cells = [len(members), buffers, f"{sum(row['area'] for row in members):.1f}",
                 spread(known) + (f", {unknown} unknown" if unknown else ""),
                 spread([value for value in skews if value is not None]),
                 f"{sum(row['needed'] for row in members):.0f}",
                 f"{sum(row['saved_difference'] for row in members):.0f}"]
        if test_modes:
            cells += [f"{sum(row['saved_test'] for row in members):.0f}",
                      f"{sum(row['saved_both'] for row in members):.0f}"]
        return cells

    columns = ["chains", "buffers", "area (um2)", "arrival difference (ps)", "check skew (ps)", "needed",
               "saved, difference"] + (["saved, test modes", "saved, both"] if test_modes else [])

    # by cause
    report = [f"Hold buffers of {args.name}: {run}", ""]
    class_rows = []
    for key, title in CLASSES:
        members = [row for row in rows if row["class"] == key]
        if not members:
            continue
        buffers = sum(row["count"] for row in members)
        scenes_seen = Counter()
        for row in members:
            scenes_seen[row["scene"]] += row["count"]
        shares = ", ".join(f"{scene} {100.0 * count / buffers:.0f}%" for scene, count in scenes_seen.most_common(2))
        class_rows.append([title] + totals(members) + [shares])
    class_rows.append(["all"] + totals(rows) + [""])
    report.append(table(["cause"] + columns + ["binding scene"], class_rows))
    report.append("")

    # by group pair
    pairs = defaultdict(list)
    for row in rows:
        if row["path"]:
            pairs[pair_label(row["path"])].append(row)
    ranked = sorted(pairs.items(), key=lambda item: (-sum(row["count"] for row in item[1]), item[0]))
    pair_rows = []
    for (launch, capture), members in ranked[:10]:
        cause = Counter(row["class"] for row in members).most_common(1)[0][0]
        pair_rows.append([launch, capture, dict(CLASSES)[cause]] + totals(members))
    report.append(table(["launch group", "capture group", "cause"] + columns, pair_rows))
    report.append("")

    # the pairs whose arrival difference costs most
    ranked = sorted(pairs.items(), key=lambda item: (-sum(row["saved_difference"] for row in item[1]), item[0]))
    pair_rows = []
    for (launch, capture), members in ranked[:10]:
        cause = Counter(row["class"] for row in members).most_common(1)[0][0]
        pair_rows.append([launch, capture, dict(CLASSES)[cause]] + totals(members))
    report.append(table(["launch group", "capture group", "cause"] + columns, pair_rows))
    report.append("")

    # the same by the kinds of group on either side
    kinds = defaultdict(list)
    for row in rows:
        if not row["path"]:
            continue
        if row["class"] in ("input", "output"):
            kinds[dict(CLASSES)[row["class"]]].append(row)
        else:
            kinds[f"{kind(row['path']['launch_group'])} to {kind(row['path']['capture_group'])}"].append(row)
    ranked = sorted(kinds.items(), key=lambda item: (-sum(row["count"] for row in item[1]), item[0]))
    report.append(table(["groups"] + columns, [[name] + totals(members) for name, members in ranked]))
    report.append("")

    # worst hold slack of each session, with every buffer in place
    for scene, slack in wns.items():
        report.append(f"{scene}: worst hold slack {slack} ps, {unclocked[scene]} register clock pins without an "
                      "arrival, left out of the groups")
    report.append("")

    # the groups' own arrivals, late, in every session
    group_rows = []
    names = sorted({name for data in scenes.values() for name in data[3]}, key=label)
    for name in names:
        counts = {data[3][name][0] for data in scenes.values() if name in data[3]}
        cells = [label(name), "/".join(str(count) for count in sorted(counts))]
        for data in scenes.values():
            cells.append(f"{data[3][name][2]:.1f}" if name in data[3] else "--")
        group_rows.append(cells)
    report.append(table(["group", "registers"] + list(scenes), group_rows))
    report.append("")
    for scene, data in scenes.items():
        for clock, (pin, early, late) in sorted(data[4].items()):
            report.append(f"{scene}: {clock} port budgets from {pin.replace(chr(92), '')}, {early:.1f} ps early, "
                          f"{late:.1f} ps late")
        if data[5]:
            report.append(f"{scene}: the partitions' own latency {data[5][0]:.1f} to {data[5][1]:.1f} ps, "
                          f"{sum(data[5]) / 2:.1f} ps added at their pins")
    text = "\n".join(report) + "\n"
    (work / f"{args.name}_causes.txt").write_text(text)
    print(text)
    untimed = sum(row["count"] for row in rows if row["class"] == "untimed")
    if untimed:
        print(f"hold_causes {args.name}: {untimed} hold buffers on no timed hold path in any session")
    print(f"hold_causes {args.name}: {len(rows)} chains, {sum(row['count'] for row in rows)} hold buffers counted")


if __name__ == "__main__":
    main()
