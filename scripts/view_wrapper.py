#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\]\s*)?(.+)$", re.S)


def statements(path, top):
    """The statements of module top up to its first wire, read without the rest of the netlist."""
    text = ""
    found = False
    with open(path, errors="replace") as netlist:
        for line in netlist:
            line = line.split("//")[0]
            if not found:
                if not re.match(rf"\s*module\s+\\?{re.escape(top)}\b", line):
                    continue
                found = True
            if re.match(r"\s*(wire|reg|assign|endmodule)\b", line):
                break
            text += line
    if not found:
        raise ValueError(f"{path}: no module {top}")
    return [statement.strip() for statement in text.split(";")]


def ports(path, top):
    parts = statements(path, top)
    header = re.match(rf"module\s+\\?{re.escape(top)}\s*\((.*)\)\s*$", parts[0], flags=re.S)
    if not header:
        raise ValueError(f"{path}: no port list on module {top}")
    order = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declared = {}
    for statement in parts[1:]:
        match = DECLARATION.match(statement)
        if not match:
            continue
        for name in match.group(3).split(","):
            declared[name.strip()] = (match.group(1), (match.group(2) or "").strip())
    missing = [name for name in order if name not in declared]
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {', '.join(missing[:5])}")
    return [(name, *declared[name]) for name in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        found = ports(args.netlist, args.top)
    except ValueError as error:
        sys.exit(f"view_wrapper: FAIL {error}")
    names = [name for name, _, _ in found]
    lines = [
        f"// written by scripts/view_wrapper.py from the ports of {args.top} in {args.netlist}",
        f"module {args.top}_wrapper ({', '.join(names)});",
    ]
    for name, direction, width in found:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_block (", f"    {connections}", "  );", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"view_wrapper: {args.out}, {len(found)} ports of {args.top}")


if __name__ == "__main__":
    main()
