#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

EDGES = ["north", "east", "south", "west"]

# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def sections(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, flags=re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, flags=re.M | re.S)
    if not (design and units and die and pins):
        raise ValueError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")
    return design.group(1), int(units.group(1)), [int(value) for value in die.groups()], int(pins.group(1)), pins.group(2)


def read_pins(body):
    pins = []
    for statement in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = statement.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = [(layer, [int(value) for value in corners])
                  for layer, *corners in re.findall(
                      r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      statement)]
        if not shapes or not place:
            raise ValueError(f"pin {name} has no placed shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        boxes = []
        for layer, (x1, y1, x2, y2) in shapes:
            (ax, ay), (bx, by) = ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)
            boxes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "-",
            "use": use.group(1).lower() if use else "signal",
            "boxes": boxes,
        })
    return pins


def edge_of(box, die):
    touching = []
    if box[0] <= die[0]:
        touching.append("west")
    if box[2] >= die[2]:
        touching.append("east")
    if box[1] <= die[1]:
        touching.append("south")
    if box[3] >= die[3]:
        touching.append("north")
    return touching


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, units, die, count, body = sections(args.def_file)
    pins = read_pins(body)
    if len(pins) != count:
        sys.exit(f"pin_order: {len(pins)} pins read, the DEF declares {count}")

    rows, supplies, faults = [], [], []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            layers = sorted({layer for layer, _ in pin["boxes"]})
            supplies.append((pin["name"], pin["use"], ",".join(layers), len(pin["boxes"])))
            continue
        if len(pin["boxes"]) != 1:
            faults.append(f"{pin['name']} has {len(pin['boxes'])} shapes")
            continue
        layer, box = pin["boxes"][0]
        edges = edge_of(box, die)
        if len(edges) != 1:
            faults.append(f"{pin['name']} touches {len(edges)} edges of the die")
            continue
        edge = edges[0]
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        along = x if edge in ("north", "south") else y
        rows.append((EDGES.index(edge), along, pin["name"], pin["direction"], edge, layer, x, y))
    if faults:
        for fault in faults:
            print(f"pin_order: FAIL {fault}")
        sys.exit(1)
    rows.sort()

    # bus order along each edge, west to east on the north and south edges, south to north on the others
    buses = {}
    for _, along, name, _, edge, _, _, _ in rows:
        bus, bit = bus_of(name)
        if bit is not None:
            buses.setdefault((bus, edge), []).append((along, bit))
    bus_rows = []
    for (bus, edge), bits in sorted(buses.items()):
        order = [bit for _, bit in sorted(bits)]
        if order == sorted(order):
            run = "ascending"
        elif order == sorted(order, reverse=True):
            run = "descending"
        else:
            run = "mixed"
        direction = "west to east" if edge in ("north", "south") else "south to north"
        bus_rows.append((bus, edge, len(order), min(order), max(order), f"{run} {direction}"))

    width = max([len("pin")] + [len(row[2]) for row in rows]) + 2
    lines = [
        f"# written by scripts/pin_order.py from {args.def_file}",
        f"# {design}, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
        f"{len(rows)} signal pins and {len(supplies)} supply pins; positions are pin centres in um",
        "",
        f"{'pin':<{width}}{'direction':<11}{'edge':<7}{'layer':<7}{'x':>10}{'y':>10}",
    ]
    for _, _, name, direction, edge, layer, x, y in rows:
        lines.append(f"{name:<{width}}{direction:<11}{edge:<7}{layer:<7}{x:>10.3f}{y:>10.3f}")
    bus_width = max([len("supply")] + [len(row[0]) for row in bus_rows] + [len(row[0]) for row in supplies]) + 2
    lines += ["", f"{'bus':<{bus_width}}{'edge':<7}{'bits':>5}  {'range':<10}order"]
    for bus, edge, bits, low, high, run in bus_rows:
        lines.append(f"{bus:<{bus_width}}{edge:<7}{bits:>5}  {f'{high}:{low}':<10}{run}")
    lines += ["", f"{'supply':<{bus_width}}{'use':<8}{'shapes':>7}  layers"]
    for name, use, layers, shapes in supplies:
        lines.append(f"{name:<{bus_width}}{use:<8}{shapes:>7}  {layers}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_order: {args.out}, {len(rows)} signal pins, {len(bus_rows)} buses, {len(supplies)} supply pins")


if __name__ == "__main__":
    main()
