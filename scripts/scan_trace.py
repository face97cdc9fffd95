#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist, from each scan output back to its scan input.

A level whose netlist instantiates hardened partitions is traced through them: each
partition's own netlist is traced first, and a chain that meets a partition's scan
output continues from the same chain's scan input on that instance."""

import argparse
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def expand(connection):
    """Nets of a connection, most significant bit first."""
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        return [part.strip() for part in connection[1:-1].split(",")]
    return [connection]


def read_netlist(path, top, partitions=()):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"scan_trace: no module {top} in {path}")

    drivers = {}
    cells = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            target, source = (side.strip() for side in statement[len("assign"):].split("=", 1))
            drivers[target] = ("assign", source)
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        cell, name, connections = match.groups()
        if cell in partitions:
            pins = {pin: expand(nets) for pin, nets in PORT_CONNECTION.findall(connections)}
            cells[name] = (cell, pins)
            for index, net in enumerate(reversed(pins.get("scan_out", []))):
                drivers[net] = ("partition", name, index)
            continue
        pins = dict(CONNECTION.findall(connections))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = ("cell", name, pin)
    return cells, drivers


def port_width(path, top, port):
    text = path.read_text()
    match = re.search(rf"\boutput\s*\[(\d+):(\d+)\]\s*{port}\s*;", text)
    if not match:
        sys.exit(f"scan_trace: {top} has no output bus {port}")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def trace_chain(chain, cells, drivers, partitions=None):
    """Length, inversion and scan input of the chain that ends at scan_out[chain]."""
    partitions = partitions or {}
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    flops = []
    seen = set()
    seen_partitions = {}
    source = None
    problem = None
    while True:
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            source = int(match.group(1))
            break
        driver = drivers.get(net)
        if driver is None:
            problem = f"net {net} has no driver"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "partition":
            name, index = driver[1], driver[2]
            module, pins = cells[name]
            inner = partitions[module][index]
            if inner["problem"] or inner["source"] != index:
                problem = f"{name} chain {index} is broken inside {module}"
                break
            if name in seen_partitions.get(index, set()):
                problem = f"{name} chain {index} is met twice"
                break
            seen_partitions.setdefault(index, set()).add(name)
            flops.extend(f"{name}/{flop}" for flop in inner["flops"])
            length += inner["length"]
            inversions += inner["inverts"]
            scan_in = list(reversed(pins.get("scan_in", [])))
            net = scan_in[index] if index < len(scan_in) else ""
            if not net or re.fullmatch(r"\d+'b[01xz]", net):
                problem = f"{name} has no scan_in[{index}]"
                break
            continue
        name, pin = driver[1], driver[2]
        cell, pins = cells[name]
        if is_scan_flop(cell) and pin == "QN":
            if name in seen:
                problem = f"{name} is met twice"
                break
            seen.add(name)
            flops.append(name)
            length += 1
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            problem = f"{name} ({cell}) drives net {net} on the chain"
            break
        if not net or re.fullmatch(r"\d+'b[01xz]", net):
            problem = f"{name} has no scan input ({net or 'open'})"
            break
    if problem is None and source != chain:
        problem = f"starts at scan_in[{source}]"
    return {"length": length, "inverts": inversions % 2, "source": source, "flops": flops, "problem": problem}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened partition's own netlist, traced first")
    parser.add_argument("--include", type=pathlib.Path, required=True,
                        help="chain table for the testbench")
    args = parser.parse_args()

    problems = []
    partitions = {}
    partition_flops = {}
    for entry in args.partition:
        module, _, path = entry.partition("=")
        path = pathlib.Path(path)
        inner_cells, inner_drivers = read_netlist(path, module)
        count = port_width(path, module, "scan_out")
        partitions[module] = [trace_chain(chain, inner_cells, inner_drivers) for chain in range(count)]
        partition_flops[module] = sum(1 for cell, _ in inner_cells.values() if is_scan_flop(cell))
        for index, chain in enumerate(partitions[module]):
            if chain["problem"]:
                problems.append(f"{module} chain {index}: {chain['problem']}")

    cells, drivers = read_netlist(args.netlist, args.top, partitions)
    chain_count = port_width(args.netlist, args.top, "scan_out")
    chains = [trace_chain(chain, cells, drivers, partitions) for chain in range(chain_count)]

    scan_flops = sum(1 for cell, _ in cells.values() if is_scan_flop(cell))
    scan_flops += sum(partition_flops[cell] for cell, _ in cells.values() if cell in partitions)
    traced = [flop for chain in chains for flop in chain["flops"]]
    chained = len(set(traced))
    problems += [f"chain {index}: {chain['problem']}" for index, chain in enumerate(chains) if chain["problem"]]
    if len(traced) != chained:
        problems.append(f"{len(traced) - chained} scan flops are on two chains")
    if chained != scan_flops:
        problems.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no traced chain")

    print(f"{'chain':>5} {'length':>7} {'inverts':>7}  source")
    for index, chain in enumerate(chains):
        source = "-" if chain["source"] is None else f"scan_in[{chain['source']}]"
        print(f"{index:>5} {chain['length']:>7} {chain['inverts']:>7}  {source}")
    print(f"{chained} of {scan_flops} scan flops on chains")
    for problem in problems:
        print(f"problem: {problem}")

    def table(key):
        return ", ".join(str(chain[key]) for chain in chains)

    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text(
        f"localparam int CHAIN_COUNT = {chain_count};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{table('length')}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{table('inverts')}}};\n")

    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
