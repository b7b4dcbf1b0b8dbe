#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_map(lyt):
    """Layer names of the platform's LEF/DEF map, as (layer, datatype)."""
    text = Path(lyt).read_text()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, flags=re.S)
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.group(1) if lefdef else "")
    if not entries:
        raise ValueError(f"{lyt}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def netlist_masters(path, top):
    """Masters instantiated in module top of a netlist."""
    masters = set()
    inside = False
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    if not inside:
        raise ValueError(f"{path}: no module {top}")
    return masters


def abstract_layers(path, top, names):
    """Layers that the abstract gives the block, as pins or occupied: each must carry shapes in the GDS."""
    text = Path(path).read_text(errors="replace")
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\b(.*?)^END\s+{re.escape(top)}\b", text, flags=re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    obstructions = body.partition("\n  OBS")[2]
    pins = body.partition("\n  OBS")[0]
    metals = {name for name in names if f"{name}.PIN" in names}
    occupied = {layer for layer in re.findall(r"LAYER\s+(\w+)", obstructions) if layer in metals}
    pinned = {layer for layer in re.findall(r"LAYER\s+(\w+)", pins) if layer in metals}

    # a metal is reached from the one below through the cut between them
    expected = set(occupied)
    for metal in occupied:
        cut = f"V{int(metal[1:]) - 1}"
        if cut in names:
            expected.add(cut)
    for metal in pinned:
        expected.update({f"{metal}.PIN", f"{metal}.LABEL"} & set(names))
    return expected


def kit_layers(paths, masters):
    """Layers that the kit's layouts of the placed cells carry."""
    found = set()
    for path in paths:
        kit = db.Layout()
        kit.read(path)
        for master in masters:
            cell = kit.cell(master)
            if cell is None:
                continue
            for index in kit.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = kit.get_info(index)
                    found.add((info.layer, info.datatype))
    return found


def differences(cell_a, cell_b):
    """Shapes, instances and cells in one layout's cell tree and not the other's; names and empty layers aside."""
    found = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only(lambda cell: found.append(f"cell {cell.name} only in the first"))
    diff.on_cell_in_b_only(lambda cell: found.append(f"cell {cell.name} only in the second"))
    diff.on_bbox_differs(lambda box_a, box_b: found.append(f"bounding box {box_a} against {box_b}"))
    for kind in ("polygon", "box", "path", "text", "edge"):
        for side, where in (("a", "the first"), ("b", "the second")):
            hook = getattr(diff, f"on_{kind}_in_{side}_only")
            hook(lambda shape, properties, kind=kind, where=where: found.append(f"{kind} {shape} only in {where}"))
    for side, where, layout in (("a", "the first", cell_a.layout()), ("b", "the second", cell_b.layout())):
        hook = getattr(diff, f"on_instance_in_{side}_only")
        hook(lambda instance, properties, where=where, layout=layout: found.append(
            f"instance of {layout.cell(instance.cell_index).name} at ({instance.trans.disp.x * layout.dbu:.3f}, "
            f"{instance.trans.disp.y * layout.dbu:.3f}) um only in {where}"))
    diff.compare(cell_a, cell_b, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose, 0)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, whose masters must all be in the GDS")
    parser.add_argument("--lef", required=True, help="the abstract, whose pin and occupied layers must be in the GDS")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--black-boxes", nargs="*", default=[])
    parser.add_argument("--same", nargs=2, metavar=("CELL", "GDS"), help="CELL must equal the top cell of GDS")
    args = parser.parse_args()

    names = layer_map(args.lyt)
    top = args.top
    masters = netlist_masters(args.netlist, top)
    expected_names = abstract_layers(args.lef, top, names)
    expected = {names[name]: name for name in expected_names}
    for layer in kit_layers(args.kit_gds, masters - set(args.black_boxes)):
        expected.setdefault(layer, "a cell layer of the kit")

    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"top cells {', '.join(tops) or 'none'}, {top} expected")
    design = layout.cell(top)

    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            faults.append(f"no cell {master}")
        elif cell.is_empty() and master not in args.black_boxes:
            faults.append(f"cell {master} is empty")

    present = set()
    if design is not None:
        for index in layout.layer_indexes():
            if not design.begin_shapes_rec(index).at_end():
                info = layout.get_info(index)
                present.add((info.layer, info.datatype))
    for layer, name in sorted(expected.items()):
        if layer not in present:
            faults.append(f"no layer {name} ({layer[0]}/{layer[1]})")

    if args.same:
        cell_name, other_path = args.same
        other = db.Layout()
        other.read(other_path)
        inner, outer = layout.cell(cell_name), other.top_cell()
        if inner is None:
            faults.append(f"no cell {cell_name} to compare with {other_path}")
        else:
            found = differences(inner, outer)
            if found:
                faults.append(f"{cell_name} differs from the top cell of {other_path} in {len(found)} places, "
                              f"first: {found[0]}")
            else:
                print(f"check_gds: {cell_name} equals the top cell of {other_path}")

    print(f"check_gds: {args.gds}: top cell {', '.join(tops)}, {layout.cells()} cells, {len(present)} layers; "
          f"{len(masters)} placed masters and {len(expected)} layers expected")
    for fault in faults:
        print(f"check_gds: FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
