#!/usr/bin/env python3
"""Reads each timing model of the top back against the top's netlist: pin names,
directions and bus widths."""

import argparse
import sys

import views


def examples(items):
    items = sorted(items)
    return f" ({', '.join(items[:5])}{', ...' if len(items) > 5 else ''})" if items else ""


def check(path, ports, buses, top):
    failures = 0

    def verdict(passed, name, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        failures += not passed

    print(f"== {path}")
    library = views.liberty_library(path)
    cells = [cell.arguments[0] for cell in library.find("cell")]
    verdict(cells == [top], "cell", f"{', '.join(cells) or 'none'} (want {top})")
    if top not in cells:
        return failures
    pins, lib_buses = views.liberty_ports(library, top)
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    verdict(not missing, "every port has a pin", f"{len(ports) - len(missing)} of {len(ports)}{examples(missing)}")
    verdict(not extra, "no pin without a port", f"{len(extra)} extra{examples(extra)}")
    wrong = {name for name in set(ports) & set(pins) if pins[name] != ports[name]}
    verdict(not wrong, "directions", f"{len(wrong)} differ from the netlist{examples(wrong)}")
    bus_missing = set(buses) - set(lib_buses)
    bus_extra = set(lib_buses) - set(buses)
    widths = {f"{name} [{lib_buses[name][0]}:{lib_buses[name][1]}] against [{buses[name][0]}:{buses[name][1]}]"
              for name in set(buses) & set(lib_buses) if lib_buses[name] != buses[name]}
    verdict(not (bus_missing or bus_extra or widths), "buses",
            f"{len(buses) - len(bus_missing)} of {len(buses)} declared with the netlist's range"
            f"{examples(bus_missing | bus_extra | widths)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    ports, buses = views.netlist_ports(arguments.netlist, arguments.top)
    print(f"INFO netlist: {len(ports)} port bits, {len(buses)} buses")
    failures = 0
    for path in arguments.libraries:
        try:
            failures += check(path, ports, buses, arguments.top)
        except (views.ViewError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {path}: {error}")
            failures += 1
    print(f"check_liberty: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
