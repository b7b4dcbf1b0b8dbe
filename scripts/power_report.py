#!/usr/bin/env python3

import argparse
import json
import mmap
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import NetlistError, run_name
from session import SessionError, run_session

WINDOW = re.compile(r"^POWER window (\d+) cycles from ([0-9.]+) to ([0-9.]+) ns, (\d+) toggles of (\S+)$", re.M)
TIMESCALE = re.compile(rb"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end")
UNIT_NS = {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}
RAILS = ("VDD", "VSS")
PROBE_TOGGLES = 100
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")

# the dump opens and closes with the bench's measurement window, and the bench is left as it is
WRAPPER = """`timescale 1ns/1ps
module power_tb;
  btree_tb bench ();
  realtime opened;
  bit open;
  int toggles;
  always @(bench.{scope}.{probe}) if (open) toggles++;
  initial begin
    wait (bench.window_start > 0);
    opened = $realtime;
    open = 1'b1;
    $dumpfile("{vcd}");
    $dumpvars(0, bench.{scope});
    wait (bench.window_end > bench.window_start && bench.window_end != 64'h7FFF_FFFF_FFFF_FFFF);
    open = 1'b0;
    $dumpoff;
    $display("POWER window %0d cycles from %0.3f to %0.3f ns, %0d toggles of {probe}",
             bench.window_end - bench.window_start, opened, $realtime, toggles);
  end
endmodule
"""


class PowerError(Exception):
    pass


def close_window(vcd, from_ns, to_ns):
    # the dump stops at the window's end, so what follows $dumpoff is cut and the end stamped
    with open(vcd, "r+b") as file:
        with mmap.mmap(file.fileno(), 0) as view:
            scale = TIMESCALE.search(view, 0, min(len(view), 1 << 20))
            if not scale:
                raise PowerError(f"{vcd} has no timescale")
            unit_ns = int(scale.group(1)) * UNIT_NS[scale.group(2)]
            first = view.find(b"\n#")
            off = view.rfind(b"$dumpoff")
            if first < 0 or off < 0:
                raise PowerError(f"{vcd} has no closed window ($dumpoff)")
            last = view.rfind(b"\n#", 0, off)
            start = int(view[first + 2:view.find(b"\n", first + 2)]) * unit_ns
            end = int(view[last + 2:view.find(b"\n", last + 2)]) * unit_ns
        if abs(start - from_ns) > 0.001 or end > to_ns + 0.001:
            raise PowerError(f"{vcd} runs from {start:.3f} to {end:.3f} ns, "
                             f"the window from {from_ns:.3f} to {to_ns:.3f} ns")
        file.truncate(off)
        file.seek(off)
        if end < to_ns - 0.001:
            file.write(f"#{round(to_ns / unit_ns)}\n".encode())


def activity(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    vcd = Path(args.vcd).resolve()
    vcd.unlink(missing_ok=True)
    (work / "power_tb.sv").write_text(WRAPPER.format(vcd=vcd, scope=args.scope, probe=args.probe))
    for source in args.sources:
        run_name(source)
    command = (shlex.split(args.simulator) + ["--top", "power_tb", "-Itb"] + args.sources
               + [str(work / "power_tb.sv")] + shlex.split(args.run))
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (work / "sim.log").read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise PowerError(f"the run {args.run} did not pass (status {status}, see {work / 'sim.log'})")
    window = WINDOW.search(text)
    if not window or not vcd.exists():
        raise PowerError(f"the run {args.run} wrote no window (see {work / 'sim.log'})")
    cycles, from_ns, to_ns = int(window.group(1)), float(window.group(2)), float(window.group(3))
    if int(window.group(4)) < PROBE_TOGGLES:
        raise PowerError(f"{args.probe} toggles {window.group(4)} times in the window, too few to check its activity")
    close_window(vcd, from_ns, to_ns)
    record = {"run": args.run, "scope": args.scope, "cycles": cycles, "from_ns": from_ns, "to_ns": to_ns,
              "probe": args.probe, "toggles": int(window.group(4)),
              "sources": [run_name(source) for source in args.sources], "vcd": str(vcd), "bytes": vcd.stat().st_size}
    (work / "window.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"activity: {args.run}, {cycles} cycles from {from_ns:.3f} to {to_ns:.3f} ns of {args.scope}, "
          f"{record['bytes'] / 1e9:.2f} GB")


def power_sum(path, below=None):
    # below names a partition instance, "" the top's own level, None every level
    rows = json.loads(Path(path).read_text())
    if below == "":
        rows = [row for row in rows if "/" not in row["name"]]
    elif below:
        rows = [row for row in rows if row["name"].startswith(below + "/")]
    return {key: 1e3 * sum(row[key] for row in rows) for key in ("internal", "switching", "leakage", "total")}


def analyze(args):
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    prefix = out.with_suffix("")
    window = json.loads(Path(args.window).read_text())
    spef = []
    for pair in args.spef:
        path, _, instance = pair.partition("=")
        run_name(path)
        spef += [path, instance or "."]
    design = [args.db] if args.db else args.netlists
    for path in design + args.libs + [args.sdc, window["vcd"]]:
        run_name(path)
    environment = {"POWER_LIBS": " ".join(args.libs), "POWER_DB": args.db or "",
                   "POWER_NETLISTS": " ".join(args.netlists), "POWER_DESIGN": args.design,
                   "POWER_SPEF": " ".join(spef), "POWER_SDC": args.sdc, "POWER_VCD": window["vcd"],
                   "POWER_SCOPE": "power_tb/bench/" + window["scope"].replace(".", "/"),
                   "POWER_PROBE": window["probe"], "POWER_PARTITIONS": " ".join(args.partitions),
                   "POWER_OUT": str(prefix)}
    log = prefix.with_suffix(".log")
    checks = run_session(args.runner, "scripts/power_session.tcl", environment, log)
    text = log.read_text(errors="replace")

    read = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not read or not unannotated:
        raise PowerError(f"no activity annotation in {log}")
    if int(read.group(1)) == 0 or int(unannotated.group(1)) != 0:
        raise PowerError(f"{unannotated.group(1)} pins without activity from the run, {read.group(1)} with")
    # the probe's toggles, counted by the simulator, against the timer's reading of the dump
    pin, density, duty, source = checks["probe"][0][:4]
    seen = float(density) * 1e-9 * (window["to_ns"] - window["from_ns"])
    if source != "vcd" or abs(seen - window["toggles"]) > max(2.0, 0.01 * window["toggles"]):
        raise PowerError(f"{pin} reads {seen:.1f} toggles ({source}), the simulator counted {window['toggles']}")

    empty = [words[0] for words in checks.get("partition", []) if int(words[1]) == 0]
    if empty or int(checks["memories"][0][0]) == 0:
        raise PowerError(f"no cells found in {', '.join(empty) or 'the memories'}")

    groups = json.loads(Path(f"{prefix}.groups.json").read_text())
    result = {"level": args.level, "corner": args.corner, "window": window,
              "design": [run_name(path) for path in design],
              "spef": [run_name(path) for path in dict.fromkeys(spef[::2])],
              "annotated": int(read.group(1)), "probe": [pin, seen, float(duty)],
              "groups": {name: {key: 1e3 * value for key, value in groups[name].items()}
                         for name in GROUPS + ("Total",)},
              "hold_buffers": int(checks["hold_buffers"][0][0]), "hold": power_sum(f"{prefix}.hold.json"),
              "memories": int(checks["memories"][0][0]), "memory": power_sum(f"{prefix}.memories.json"),
              "partitions": {name: power_sum(f"{prefix}.{name}.json") for name in args.partitions},
              "partition_hold": {name: power_sum(f"{prefix}.hold.json", name) for name in args.partitions},
              "top_hold": power_sum(f"{prefix}.hold.json", "")}
    out.write_text(json.dumps(result, indent=1) + "\n")
    total = result["groups"]["Total"]
    print(f"power {args.level} {args.corner}: {total['total']:.2f} mW (internal {total['internal']:.2f}, "
          f"switching {total['switching']:.2f}, leakage {total['leakage']:.3f}), "
          f"memories {result['memory']['total']:.2f}, "
          f"clock {result['groups']['Clock']['total']:.2f}, hold buffers {result['hold']['total']:.2f} mW")


def ir_figures(folder):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, KeyError, ValueError) as error:
        raise PowerError(f"no ir figures in {folder}: {error}")
    figures = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        found = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item["text"]) if item else None
        if not found:
            raise PowerError(f"no drop/{rail} in {folder / 'report.json'}")
        try:
            log = (folder / "ir" / f"{rail}.log").read_text(errors="replace")
        except OSError as error:
            raise PowerError(f"no ir log of {rail} in {folder}: {error}")
        worst = re.search(r"^Worstcase IR drop: (\S+) V$", log, re.M)
        if not worst or abs(1e3 * float(worst.group(1)) - float(found.group(3))) > 0.01:
            raise PowerError(f"{folder / 'ir' / (rail + '.log')} does not give the reported {found.group(3)} mV")
        figures[rail] = {"pct": float(found.group(1)), "limit": float(found.group(2)), "mv": float(found.group(3)),
                         "status": item["status"], "where": item["text"].split(" at ", 1)[-1]}
    return report["name"], figures


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "--"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def power_tables(results):
    lines = ["Power of the workload's window", ""]
    rows = []
    for result in results:
        total = result["groups"]["Total"]
        rows.append([result["level"], result["corner"], f"{total['internal']:.2f}", f"{total['switching']:.2f}",
                     f"{total['leakage']:.3f}", f"{total['total']:.2f}",
                     share(result["memory"]["total"], total["total"]),
                     share(result["groups"]["Clock"]["total"], total["total"]),
                     share(result["groups"]["Sequential"]["total"], total["total"]),
                     share(result["hold"]["total"], total["total"]),
                     share(result["groups"]["Combinational"]["total"] - result["hold"]["total"], total["total"])])
    lines += table(["level", "corner", "internal mW", "switching mW", "leakage mW", "total mW", "SRAMs",
                    "clock tree", "registers", "hold buffers", "other logic"], rows)

    rows = []
    for result in results:
        for name, figures in result["partitions"].items():
            rows.append([result["level"], result["corner"], name, f"{figures['total']:.2f}",
                         f"{result['partition_hold'][name]['total']:.3f}"])
        if result["partitions"]:
            own = result["groups"]["Total"]["total"] - sum(f["total"] for f in result["partitions"].values())
            rows.append([result["level"], result["corner"], "top cells", f"{own:.2f}",
                         f"{result['top_hold']['total']:.3f}"])
    if rows:
        lines += ["Power by instance of the flat top", ""]
        lines += table(["level", "corner", "part", "total mW", "hold buffers mW"], rows)

    lines += ["Sources", ""]
    for result in results:
        window = result["window"]
        lines.append(f"{result['level']} {result['corner']}: {', '.join(result['design'])}; "
                     f"{', '.join(result['spef'])}; "
                     f"run {window['run']}, {window['cycles']} cycles from {window['from_ns']:.3f} to "
                     f"{window['to_ns']:.3f} ns of {window['scope']}, {result['annotated']} pins annotated; "
                     f"{result['memories']} SRAMs, {result['hold_buffers']} hold buffers")
    return lines + [""]


def ir_table(engine_folder, top_folder, budget):
    name_engine, engine = ir_figures(engine_folder)
    name_top, top = ir_figures(top_folder)
    rows = []
    for rail in RAILS:
        whole = engine[rail]["pct"] + top[rail]["pct"]
        rows.append([rail, f"{engine[rail]['pct']:.2f}% ({engine[rail]['mv']:.2f} mV)",
                     f"{top[rail]['pct']:.2f}% ({top[rail]['mv']:.2f} mV)", f"{whole:.2f}%", f"{budget:g}%",
                     f"{budget - whole:+.2f}"])
    lines = ["Static IR drop, both levels", ""]
    lines += table(["rail", name_engine, name_top, "sum", "budget", "margin (points)"], rows)
    for folder, name, figures in ((engine_folder, name_engine, engine), (top_folder, name_top, top)):
        lines.append(f"{name}: {folder}; " + "; ".join(
            f"{rail} {figures[rail]['status']} against {figures[rail]['limit']:g}% at {figures[rail]['where']}"
            for rail in RAILS))
    return lines + [""]


def tables(args):
    lines = ir_table(args.ir_engine, args.ir_top, args.budget)
    if args.results:
        lines = power_tables([json.loads(Path(path).read_text()) for path in args.results]) + lines
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("activity", help="the workload's window of a bench run, dumped from the simulator")
    run.add_argument("--simulator", required=True, help="the simulator's command line")
    run.add_argument("--scope", required=True, help="the dumped instance below the bench, such as dut.u_engine0")
    run.add_argument("--run", required=True, help="the bench run's plusargs")
    run.add_argument("--probe", required=True, help="a registered port of the scope, whose toggles check the dump")
    run.add_argument("--vcd", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("sources", nargs="+")

    session = commands.add_parser("analyze", help="power of one level at one corner")
    session.add_argument("--runner", required=True, help="the timer's command line, taking a script")
    session.add_argument("--level", required=True)
    session.add_argument("--corner", required=True)
    session.add_argument("--libs", nargs="+", required=True)
    session.add_argument("--db", help="the level's database; else --netlists and --design")
    session.add_argument("--netlists", nargs="*", default=[])
    session.add_argument("--design", default="")
    session.add_argument("--spef", nargs="+", required=True, help="FILE for the design, FILE=INSTANCE for a partition")
    session.add_argument("--sdc", required=True)
    session.add_argument("--window", required=True, help="window.json of the activity")
    session.add_argument("--partitions", nargs="*", default=[])
    session.add_argument("--out", required=True)

    report = commands.add_parser("tables", help="tables of the results and of sign-off's static drop")
    report.add_argument("--results", nargs="*", default=[], help="the levels' results; none for the drop alone")
    report.add_argument("--ir-engine", required=True, help="the partition's sign-off run folder")
    report.add_argument("--ir-top", required=True, help="the top's sign-off run folder")
    report.add_argument("--budget", type=float, required=True, help="the drop of both levels together, in percent")
    report.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        {"activity": activity, "analyze": analyze, "tables": tables}[args.command](args)
    except (PowerError, NetlistError, SessionError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"FAIL power {args.command}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
