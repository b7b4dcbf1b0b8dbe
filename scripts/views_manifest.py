#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

ORDER = [".gds", ".lef", ".lib", ".v", ".spef", ".sdc", ".txt"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--notes", required=True, help="lines of file, tab, what made it")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", action="append", default=[], help="a database or folder the views come from")
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    notes = {}
    for line in Path(args.notes).read_text().splitlines():
        name, _, made = line.partition("\t")
        if name in notes:
            sys.exit(f"views_manifest: FAIL {name} is noted twice")
        notes[name] = made

    # every file of the folder noted, and every note a file
    present = {path.name for path in folder.iterdir()} - {"README.txt"}
    faults = [f"{name} has no note" for name in sorted(present - set(notes))]
    faults += [f"{name} is noted but missing" for name in sorted(set(notes) - present)]
    faults += [f"{name} is empty" for name in sorted(present) if (folder / name).stat().st_size == 0]
    if faults:
        for fault in faults:
            print(f"views_manifest: FAIL {fault}")
        sys.exit(1)

    def key(name):
        suffix = next((index for index, end in enumerate(ORDER) if name.endswith(end)), len(ORDER))
        return suffix, name

    width = max(len(name) for name in notes) + 2
    lines = [args.title, "", f"Written by make views at commit {args.commit}, from:"]
    lines += [f"  {source}" for source in args.source]
    lines += ["", f"{'file':<{width}}what made it"]
    for name in sorted(notes, key=key):
        lines.append(f"{name:<{width}}{notes[name]}")
    lines.append(f"{'README.txt':<{width}}this list, written by scripts/views_manifest.py")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"views_manifest: {folder}/README.txt, {len(notes)} files")


if __name__ == "__main__":
    main()
