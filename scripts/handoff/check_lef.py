#!/usr/bin/env python3
"""Reads the top's LEF abstract back against its netlist, its floorplan and its DEF."""

import argparse
import re
import sys

import klayout.db as db

import views

# edge and layers of each pin group, as the floorplan places them
GROUPS = [
    ("north", re.compile(r"^(ig|eg|vd)[0-3]_"), {"M5", "M7"}),
    ("west", re.compile(r"^reg_"), {"M2", "M4", "M6"}),
    ("south", re.compile(r"^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)"), {"M3", "M5", "M7"}),
]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
EPSILON = 1e-6

failures = 0


def verdict(passed, name, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures += 1


def examples(items):
    items = sorted(items)
    return f" ({', '.join(items[:5])}{', ...' if len(items) > 5 else ''})" if items else ""


def edges_of(pin, width, height):
    found = set()
    for rects in pin.shapes.values():
        for x1, y1, x2, y2 in rects:
            if abs(y2 - height) < EPSILON:
                found.add("north")
            if abs(y1) < EPSILON:
                found.add("south")
            if abs(x1) < EPSILON:
                found.add("west")
            if abs(x2 - width) < EPSILON:
                found.add("east")
    return found


def wiring_extent(def_path):
    """Bounding box of the routed wires and patches on each layer, in microns."""
    extent = {}
    units = None
    section = None
    segment = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)(.*)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            words = line.split(None, 1)
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(line.split()) > 1 and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            match = segment.search(line)
            if not match:
                continue
            layer, rest = match.groups()
            box = extent.setdefault(layer, [float("inf"), float("inf"), float("-inf"), float("-inf")])
            x = y = None
            relative = False
            for group in re.findall(r"\(([^)]*)\)|(RECT)", rest):
                if group[1]:
                    relative = True
                    continue
                values = group[0].split()
                if relative:
                    corners = [(x + float(values[0]), y + float(values[1])), (x + float(values[2]), y + float(values[3]))]
                    relative = False
                else:
                    x = x if values[0] == "*" else float(values[0])
                    y = y if values[1] == "*" else float(values[1])
                    corners = [(x, y)]
                for cx, cy in corners:
                    box[0], box[1] = min(box[0], cx), min(box[1], cy)
                    box[2], box[3] = max(box[2], cx), max(box[3], cy)
    if units is None:
        raise views.ViewError(f"{def_path}: no UNITS DISTANCE MICRONS")
    return {layer: [value / units for value in box] for layer, box in extent.items() if box[0] <= box[2]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--north", required=True, help="north-edge pin order, west to east")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout whose wires the obstructions cover")
    arguments = parser.parse_args()

    macros = views.lef_macros(arguments.lef)
    verdict(list(macros) == [arguments.top], "macro", f"{', '.join(macros) or 'none'} (want {arguments.top})")
    if arguments.top not in macros:
        return 1
    macro = macros[arguments.top]
    if macro.size is None:
        verdict(False, "outline", "no SIZE")
        return 1
    width, height = macro.size
    print(f"INFO outline: {width:.3f} x {height:.3f} um")

    # pins against ports
    ports, buses = views.netlist_ports(arguments.netlist, arguments.top)
    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    verdict(not missing, "every port has a pin", f"{len(ports) - len(missing)} of {len(ports)}{examples(missing)}")
    verdict(not extra, "no pin without a port", f"{len(extra)} extra{examples(extra)}")
    wrong = {name for name in set(ports) & set(signals) if DIRECTIONS[ports[name]] != signals[name].direction}
    verdict(not wrong, "pin directions", f"{len(wrong)} differ from the netlist{examples(wrong)}")

    # edges and layers
    groups = {side: [] for side, _, _ in GROUPS}
    unassigned = []
    for name in signals:
        side = next((side for side, pattern, _ in GROUPS if pattern.search(name)), None)
        (groups[side] if side else unassigned).append(name)
    verdict(not unassigned, "pins with an edge", f"{len(unassigned)} outside every group{examples(unassigned)}")
    for side, _, layers in GROUPS:
        names = groups[side]
        off_edge = [name for name in names if edges_of(signals[name], width, height) != {side}]
        off_layer = [name for name in names if not set(signals[name].shapes) or set(signals[name].shapes) - layers]
        verdict(names and not off_edge, f"{side} edge", f"{len(names) - len(off_edge)} of {len(names)} on it{examples(off_edge)}")
        verdict(names and not off_layer, f"{side} layers",
                f"{len(off_layer)} of {len(names)} off {'/'.join(sorted(layers))}{examples(off_layer)}")

    # north order, west to east
    with open(arguments.north) as handle:
        want = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    placed = []
    for name in groups["north"]:
        rects = [rect for shapes in signals[name].shapes.values() for rect in shapes]
        placed.append(((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2, name))
    have = [name for _, name in sorted(placed)]
    layers = sorted({layer for name in have for layer in signals[name].shapes})
    first = next((index for index, (a, b) in enumerate(zip(have, want)) if a != b), None)
    if first is None and len(have) != len(want):
        first = min(len(have), len(want))
    if first is None:
        verdict(True, "north order", f"{len(have)} pins on {'/'.join(layers)} in the host bridge's order")
    else:
        verdict(False, "north order", f"{len(have)} pins against {len(want)} listed, first difference at "
                f"position {first + 1}: {have[first] if first < len(have) else 'nothing'} where the list has "
                f"{want[first] if first < len(want) else 'nothing'}")

    # supply pins
    for name, use in SUPPLY.items():
        pin = macro.pins.get(name)
        if pin is None:
            verdict(False, f"{name} pin", "missing")
            continue
        layers = set(pin.shapes)
        verdict(pin.use == use and layers and layers <= SUPPLY_LAYERS, f"{name} pin",
                f"USE {pin.use}, {sum(len(r) for r in pin.shapes.values())} shapes on {'/'.join(sorted(layers)) or 'no layer'} "
                f"(want {use} on {'/'.join(sorted(SUPPLY_LAYERS))})")

    # obstructions over the routed metal of every layer
    extent = wiring_extent(arguments.def_path)
    scale = 1000
    uncovered = []
    for layer, (x1, y1, x2, y2) in sorted(extent.items()):
        covered = db.Region()
        for rx1, ry1, rx2, ry2 in macro.obstructions.get(layer, []):
            covered.insert(db.Box(round(rx1 * scale), round(ry1 * scale), round(rx2 * scale), round(ry2 * scale)))
        wires = db.Region(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
        if not (wires - covered).is_empty():
            uncovered.append(f"{layer} ({x1:.3f} {y1:.3f}) to ({x2:.3f} {y2:.3f})")
    verdict(extent and not uncovered, "obstructions over the routing",
            f"{len(extent) - len(uncovered)} of {len(extent)} routed layers ({', '.join(sorted(extent))}) "
            f"covered{examples(uncovered)}")

    print(f"check_lef: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (views.ViewError, OSError, ValueError, KeyError) as error:
        print(f"FAIL check_lef: {error}")
        sys.exit(1)
