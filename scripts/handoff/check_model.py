#!/usr/bin/env python3
"""Holds the port timing of a level's timing model against that of its routed layout.

The setup and hold of an input are read from the model at the zero slews that
both sessions give the ports, where no table is interpolated, so they agree to
the rounding of the model's numbers (0.01 ps) and of the tables here, and any
difference beyond 0.05 ps is a fault. An output's arrival is read at the port's
load, between two load points of the model's tables, where the timer's linear
interpolation departs from the layout's own delay by a small part of the 15 to
25 ps that one step of the table spans. 1 ps, 4% of the setup uncertainty,
bounds that.
"""

import argparse
import csv
import sys

TOLERANCE_PS = {"setup": 0.05, "hold": 0.05, "latest": 1.0, "earliest": 1.0}


def rows_of(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    table = {}
    for row in rows:
        key = (row["port"], row["check"])
        if key in table:
            raise ValueError(f"{path}: {key} twice")
        table[key] = row
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="port timing of the routed layout")
    parser.add_argument("model", help="port timing of the model alone")
    parser.add_argument("--table", required=True, help="table of differences to write")
    arguments = parser.parse_args()

    layout, model = rows_of(arguments.layout), rows_of(arguments.model)
    failures = 0
    if not layout:
        print(f"FAIL {arguments.layout}: no ports")
        failures += 1
    for key in sorted(set(layout) ^ set(model)):
        print(f"FAIL {key[0]} {key[1]}: in only one of the two files")
        failures += 1

    with open(arguments.table, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["port", "direction", "clock", "check", "layout_ps", "model_ps", "difference_ps",
                        "tolerance_ps", "verdict"])
        print(f"{'port':<16}{'check':<10}{'layout':>10}{'model':>10}{'diff':>8}{'limit':>7}")
        for key in [key for key in layout if key in model]:
            have, want = model[key], layout[key]
            tolerance = TOLERANCE_PS[want["check"]]
            difference = float(have["ps"]) - float(want["ps"])
            passed = abs(difference) <= tolerance and have["clock"] == want["clock"]
            failures += not passed
            table.writerow([key[0], want["direction"], want["clock"], key[1], want["ps"], have["ps"],
                            f"{difference:.2f}", f"{tolerance:.2f}", "pass" if passed else "FAIL"])
            clock = "" if have["clock"] == want["clock"] else f" (clock {have['clock']} against {want['clock']})"
            print(f"{key[0]:<16}{key[1]:<10}{float(want['ps']):>10.2f}{float(have['ps']):>10.2f}"
                  f"{difference:>8.2f}{tolerance:>7.2f} {'pass' if passed else 'FAIL'}{clock}")

    print(f"check_model: {len(layout)} rows, {'all within tolerance' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL check_model: {error}")
        sys.exit(1)
