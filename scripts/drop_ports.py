#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into internal wires, in place."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    for port in args.ports:
        text, count = re.subn(rf"^(\s*)output(\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;)", r"\1wire\2",
                              text, count=1, flags=re.M)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port}")
    args.netlist.write_text(text)


if __name__ == "__main__":
    main()
