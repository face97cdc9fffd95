#!/usr/bin/env python3
"""Puts a note under the first line of a level's timing model: what it was made
from, and which of its arcs rest on the SRAMs' typical-only view."""

import argparse
import re
import sys


def ranges(names):
    """Port bits as bus ranges: scan_in[0] ... scan_in[31] becomes scan_in[31:0]."""
    buses, scalars = {}, []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            scalars.append(name)
    parts = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(scalars) + parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--spef", required=True, help="the extracted wires that the model was timed on")
    parser.add_argument("--partition-ports", required=True,
                        help="ports whose paths run into or out of a partition")
    arguments = parser.parse_args()

    with open(arguments.partition_ports) as handle:
        ports = [line.strip() for line in handle if line.strip()]
    lines = [f"Timing model at the {arguments.corner} corner, from the routed top with the wires of",
             f"{arguments.spef} and each partition's {arguments.corner} view. Delay arcs are written without",
             "derates, which the context applies, and the setup and hold checks carry the level's own",
             "derates. Time it with the clocks propagated."]
    if arguments.corner != "slow":
        lines += ["The flow extracts one set of wires, with the kit's single-corner rules, so this corner",
                  "reads the slow corner's wires."]
    if arguments.corner != "typical" and ports:
        lines += [f"ESTIMATE: {len(ports)} ports have paths into or out of a partition "
                  f"({', '.join(ranges(ports))}).",
                  "Their arcs run through the partitions' views, which time the SRAMs with their typical",
                  f"view at every corner, so they are estimates at the {arguments.corner} corner."]

    with open(arguments.model) as handle:
        text = handle.readlines()
    if not text or not text[0].startswith("/*"):
        print(f"mark_model.py: {arguments.model} does not begin with its writer's comment")
        return 1
    note = "/* " + "\n   ".join(lines) + " */\n"
    with open(arguments.model, "w") as handle:
        handle.writelines([text[0], note] + text[1:])
    print(note, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
