#!/usr/bin/env python3
# Writes the supply feed points of the top for sign-off's [power] table: bumps of each rail on a square pitch, the
# VDD and VSS grids offset by half a pitch in both directions, each bump moved onto the nearest M9 strap of its rail
# in the DEF, and fed along that strap wherever the bump's pad covers it (one point a micron step), since a pad
# contacts the strap under it over its whole width rather than at one point.

import argparse
import re
import sys
from pathlib import Path


def straps(text, net, layer):
    section = re.search(rf"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, flags=re.S)
    if not section:
        raise ValueError("no SPECIALNETS")
    body = re.search(rf"\n\s*-\s+{net}\b(.*?);", section.group(1), flags=re.S)
    if not body:
        raise ValueError(f"no special net {net}")
    found = set()
    for x1, y1, x2, y2 in re.findall(rf"\b{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", body.group(1)):
        if x2 in ("*", x1):
            found.add(int(x1))
    if not found:
        raise ValueError(f"no vertical {layer} stripes on {net}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one rail, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=0.0, help="side of a bump's pad, um; 0 feeds one point a bump")
    parser.add_argument("--step", type=float, default=2.0, help="distance of the feed points under a pad, um")
    args = parser.parse_args()

    text = Path(args.def_file).read_text(errors="replace")
    try:
        scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) / scale for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        rails = {net: [x / scale for x in straps(text, net, args.layer)] for net in ("VDD", "VSS")}
    except (AttributeError, ValueError) as error:
        sys.exit(f"top_power_sources: {args.def_file}: {error}")

    x0, y0, x1, y1 = die
    pitch = args.pitch
    for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
        points = []
        y = y0 + offset
        while y < y1:
            x = x0 + offset
            while x < x1:
                nearest = min(rails[net], key=lambda strap: abs(strap - x))
                count = int(args.pad // args.step) + 1 if args.pad > 0 else 1
                first = y - (count - 1) * args.step / 2
                for index in range(count):
                    feed = first + index * args.step
                    if y0 < feed < y1:
                        points.append(f'["{args.layer}", {nearest:.3f}, {feed:.3f}]')
                x += pitch
            y += pitch
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            print(f"    {', '.join(points[start:start + 5])},")
        print("]")
        print(f"# {net}: {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
