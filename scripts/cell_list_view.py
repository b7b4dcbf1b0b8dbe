#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# reasons of scripts/cell_list.py by class, in the order in which it judges them
CLASSES = [
    ("sub-unit drive", re.compile(r"sub-unit drive$")),
    ("latch other than an integrated clock gate", re.compile(r"latch$")),
    ("flop with asynchronous set or reset", re.compile(r"asynchronous set or reset$")),
    ("complex gate with more than six inputs", re.compile(r"\d+ inputs$")),
]


def release(path):
    name = Path(path).name
    match = re.search(r"_(\d{6}[a-z]?)\.(lef|lib)(\.gz)?$", name)
    if not match:
        raise ValueError(f"no kit release in the name {name}")
    return match.group(1)


def lef_macros(paths):
    macros = set()
    for path in paths:
        macros.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(errors="replace"), flags=re.M))
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the folder of scripts/cell_list.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = Path(args.cells) / "cell_list.tsv"
    if not table.is_file():
        sys.exit(f"cell_list_view: FAIL no {table}")
    status = {}
    removed = {name: [] for name, _ in CLASSES}
    for line in table.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        cell, _, state, reason = line.split("\t")
        status[cell] = state
        if state != "removed":
            continue
        for name, pattern in CLASSES:
            if pattern.search(reason):
                removed[name].append(cell)
                break
        else:
            sys.exit(f"cell_list_view: FAIL {cell} removed for an unknown reason: {reason}")

    # the list must cover exactly the cells of the LEF files named, or it came from other files
    macros = lef_macros(args.lef)
    if set(status) != macros:
        sys.exit(f"cell_list_view: FAIL {table} names {len(set(status) - macros)} cells outside the LEF files "
                 f"and misses {len(macros - set(status))} of theirs")

    lef_releases = sorted({release(path) for path in args.lef})
    lib_releases = sorted({release(path) for path in args.lib})
    total = sum(len(cells) for cells in removed.values())
    lines = [
        f"# written by scripts/cell_list_view.py from {table}, which scripts/cell_list.py derives from the kit's "
        "cell LEF and slow-corner Liberty",
        f"# kit release: cell LEF {', '.join(lef_releases)}; Liberty {', '.join(lib_releases)}",
        "# LEF: " + " ".join(Path(path).name for path in args.lef),
        "# Liberty: " + " ".join(Path(path).name for path in args.lib),
        "",
        f"{'class':<44}{'removed':>8}",
    ]
    for name, _ in CLASSES:
        lines.append(f"{name:<44}{len(removed[name]):>8}")
    lines += [f"{'all removed':<44}{total:>8}", f"{'kept':<44}{len(status) - total:>8}", "",
              "a cell is counted under the first class that removes it, in the order above", "",
              f"{'cell':<32}class"]
    for name, _ in CLASSES:
        for cell in sorted(removed[name]):
            lines.append(f"{cell:<32}{name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cell_list_view: {args.out}, {total} of {len(status)} cells removed, kit release LEF "
          f"{', '.join(lef_releases)}, Liberty {', '.join(lib_releases)}")


if __name__ == "__main__":
    main()
