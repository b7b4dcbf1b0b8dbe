#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam"}


def read_list(path):
    return {line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def netlist_counts(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(errors="replace"), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = {}
        for statement in match.group(2).split(";"):
            head = re.match(r"\s*(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w\[\]\.]+)\s*\(", statement, flags=re.S)
            if head and head.group(1) not in KEYWORDS:
                counts[head.group(1)] = counts.get(head.group(1), 0) + 1
        modules[match.group(1)] = counts
    if not modules:
        raise ValueError("no module in the netlist")
    used = {child for counts in modules.values() for child in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops}")

    def flatten(name, seen=()):
        if name in seen:
            raise ValueError(f"recursive module {name}")
        total = {}
        for child, number in modules[name].items():
            if child in modules:
                for cell, count in flatten(child, seen + (name,)).items():
                    total[cell] = total.get(cell, 0) + number * count
            else:
                total[child] = total.get(child, 0) + number
        return total

    return flatten(tops[0])


def def_counts(path):
    counts = {}
    clock_cells = {}
    inside = False
    declared = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if inside and words[0] == "-":
                counts[words[2]] = counts.get(words[2], 0) + 1
                if words[1].startswith(("clkbuf", "clkload", "clkinv", "clock_")):
                    clock_cells[words[2]] = clock_cells.get(words[2], 0) + 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and lists {sum(counts.values())}")
    return counts, clock_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the generated cell list")
    parser.add_argument("--macros", default="fakeram7_64x256,fakeram_256x128,fakeram7_64x21")
    parser.add_argument("design", help="netlist (.v), DEF, or a stage's .odb with its DEF beside it")
    args = parser.parse_args()

    cells = Path(args.cells)
    removed = read_list(cells / "dont_use.txt")
    kept = read_list(cells / "kept.txt")
    macros = set(args.macros.split(","))

    # a stage's database is read through the DEF that the stage writes beside it
    design = Path(args.design)
    if design.suffix == ".odb":
        design = design.with_suffix(".def")
    try:
        clock_cells = {}
        if design.suffix in (".v", ".sv"):
            counts = netlist_counts(design)
        elif design.suffix == ".def":
            counts, clock_cells = def_counts(design)
        else:
            raise ValueError("not a netlist, DEF or database")
    except (OSError, ValueError) as error:
        sys.exit(f"cell_audit: {design}: {error}")

    removed_found = {c: n for c, n in counts.items() if c in removed}
    unknown = {c: n for c, n in counts.items() if c not in kept and c not in removed and c not in macros}
    logic = {c: n for c, n in counts.items() if c in kept and not PHYSICAL.match(c)}
    total = sum(logic.values())
    slvt = sum(n for c, n in logic.items() if c.endswith("_SL"))
    share = 100.0 * slvt / total if total else 0.0
    by_vt = {}
    for cell, number in logic.items():
        vt = cell.rsplit("_", 1)[-1]
        by_vt[vt] = by_vt.get(vt, 0) + number

    print(f"cell_audit: {design}")
    print(f"cell_audit: logic instances {total}, macros {sum(n for c, n in counts.items() if c in macros)}")
    print("cell_audit: by Vt " + ", ".join(f"{vt} {n}" for vt, n in sorted(by_vt.items())))
    print(f"cell_audit: removed-cell instances {sum(removed_found.values())}")
    print(f"cell_audit: SLVT share {share:.1f}% (limit {SLVT_LIMIT:.0f}%)")

    failures = []
    if total == 0:
        failures.append("no logic instances")
    for cell, number in sorted(removed_found.items()):
        failures.append(f"removed cell {cell}: {number}")
    for cell, number in sorted(unknown.items()):
        failures.append(f"cell on no list {cell}: {number}")
    for cell, number in sorted(logic.items()):
        if re.match(r"^(DFF|SDF|ICG)", cell) and not cell.endswith("_R"):
            failures.append(f"flop or clock gate off the base Vt {cell}: {number}")
    for cell, number in sorted(clock_cells.items()):
        if not cell.endswith(("_R", "_L")):
            failures.append(f"clock tree cell off RVT and LVT {cell}: {number}")
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1f}% over {SLVT_LIMIT:.0f}%")
    for failure in failures:
        print(f"cell_audit: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("cell_audit: pass")


if __name__ == "__main__":
    main()
