#!/usr/bin/env python3
"""Reads the merged GDS back: its top cell, the partition at each of its instances
as the DEF places them, and the outline of the LEF abstract."""

import argparse
import re
import sys

import klayout.db as db

import views

# DEF orientation as a KLayout rotation code, and whether it mirrors about the x axis
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
EPSILON = 1e-6

failures = 0


def verdict(passed, name, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures += 1


def placements(def_path, master):
    """{instance: (x, y, orientation)} of the given master, in microns."""
    found = {}
    units = None
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match and match.group(2) == master:
                    name, _, x, y, orientation = match.groups()
                    found[name] = (float(x) / units, float(y) / units, orientation)
    if units is None:
        raise views.ViewError(f"{def_path}: no UNITS DISTANCE MICRONS")
    return found


def expected_trans(x, y, orientation, width, height):
    """Transformation of a cell of the given size so that its placed box starts at (x, y)."""
    if orientation not in ORIENTATIONS:
        raise views.ViewError(f"orientation {orientation} is not read")
    rotation, mirror = ORIENTATIONS[orientation]
    trans = db.DTrans(rotation, mirror, 0, 0)
    box = trans * db.DBox(0, 0, width, height)
    return db.DTrans(rotation, mirror, x - box.left, y - box.bottom)


def same(have, want):
    return (abs(have.mag - 1) < EPSILON and abs(have.angle - want.angle) < EPSILON
            and have.is_mirror() == want.is_mirror() and (have.disp - want.disp).length() < EPSILON)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the top's LEF abstract")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--outline-layer", default="235/0", help="layer/datatype of the die outline")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [arguments.top], "top cell", f"{', '.join(tops) or 'none'} (want {arguments.top})")
    top = layout.cell(arguments.top)
    if top is None:
        return 1

    # the partition at its instances
    partition = layout.cell(arguments.partition)
    size = views.lef_macros(arguments.partition_lef)[arguments.partition].size
    if partition is None:
        verdict(False, "partition cell", f"no cell {arguments.partition}")
        return 1
    shapes = sum(partition.shapes(index).size() for index in layout.layer_indexes())
    children = sum(1 for _ in partition.each_inst())
    box = partition.dbbox()
    verdict(shapes > 0 and children > 0, "partition cell",
            f"{arguments.partition} holds {shapes} shapes and {children} instances, box {box}")
    instances = [instance for instance in top.each_inst() if instance.cell_index == partition.cell_index()]
    placed = placements(arguments.def_path, arguments.partition)
    verdict(len(instances) == len(placed) == 4, "partition instances",
            f"{len(instances)} in the GDS, {len(placed)} in the DEF ({', '.join(sorted(placed))}), want 4")
    unmatched = [instance.dcplx_trans for instance in instances]
    for name, (x, y, orientation) in sorted(placed.items()):
        want = db.DCplxTrans(expected_trans(x, y, orientation, size[0], size[1]))
        match = next((trans for trans in unmatched if same(trans, want)), None)
        verdict(match is not None, f"{name} placement",
                f"{orientation} at ({x:.3f} {y:.3f}) um is {want} "
                f"{'in the GDS' if match else 'and no GDS instance has it'}")
        if match:
            unmatched.remove(match)
    verdict(not unmatched, "no other partition instance",
            f"{len(unmatched)} left over{' (' + ', '.join(str(t) for t in unmatched[:4]) + ')' if unmatched else ''}")

    # outline
    width, height = views.lef_macros(arguments.lef)[arguments.top].size
    layer, datatype = (int(value) for value in arguments.outline_layer.split("/"))
    index = layout.find_layer(layer, datatype)
    outlines = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
    want = db.DBox(0, 0, width, height)
    verdict(len(outlines) == 1 and outlines[0] == want, "outline",
            f"{arguments.outline_layer} holds {', '.join(str(box) for box in outlines) or 'nothing'}, "
            f"the LEF's SIZE is {width} x {height}")
    extent = top.dbbox()
    inside = want.contains(extent.p1) and want.contains(extent.p2)
    verdict(inside, "shapes within the outline", f"the top cell spans {extent}")

    print(f"check_gds: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (views.ViewError, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL check_gds: {error}")
        sys.exit(1)
