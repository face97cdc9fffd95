#!/usr/bin/env python3
"""Writes a Verilog module that holds one instance of a level's timing model and
passes every port straight through, for timing the model alone."""

import argparse
import sys

import views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    bits, buses = views.netlist_ports(arguments.netlist, arguments.top)
    directions = {}
    for name, direction in bits.items():
        directions[name.split("[")[0] if name.split("[")[0] in buses else name] = direction
    names = sorted(directions)
    lines = [f"module {arguments.top}_model_bench ({', '.join(names)});"]
    for name in names:
        width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
        lines.append(f"  {directions[name]} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {arguments.top} u_model (\n    {connections});", "endmodule", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{arguments.out}: {len(names)} ports, {len(buses)} of them buses")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (views.ViewError, OSError) as error:
        print(f"wrapper.py: {error}")
        sys.exit(1)
