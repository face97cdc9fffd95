#!/usr/bin/env python3
"""External delay at each partition port in each placed context, against the partition's port budgets."""

import argparse
import csv
import fnmatch
import math
import sys
import tomllib
from collections import defaultdict


def budgets(config_path):
    """Functional-mode budgets of the partition, in ps: (patterns, input max, output max) in order."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    entries = []
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and "func" not in entry["modes"]:
            continue
        names = entry.get("name", "*")
        names = [names] if isinstance(names, str) else names
        limits = {}
        for key in ("input_ns", "output_ns"):
            if key in entry:
                limits[key] = entry[key][1] * 1000.0
        if limits:
            entries.append((names, limits))
    return entries


def budget_of(port, direction, entries):
    """A port's functional budget: the first entry that names the port and gives one binds."""
    key = "input_ns" if direction == "in" else "output_ns"
    for names, limits in entries:
        if key in limits and any(fnmatch.fnmatchcase(port, name) for name in names):
            return limits[key]
    return None


def setup_uncertainty(config_path):
    """The functional clock's setup uncertainty in ps, from the configuration or a file it includes."""
    paths = [config_path]
    while paths:
        with open(paths.pop(0), "rb") as handle:
            config = tomllib.load(handle)
        for clock in config.get("timing", {}).get("clock", []):
            if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"]):
                return clock["uncertainty_ns"][1] * 1000.0
        if "include" in config:
            include = config["include"]
            paths += [include] if isinstance(include, str) else include
    sys.exit(f"port_budgets: no setup uncertainty for clk in {config_path}")


def group_of(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", help="per-port timing from the flat run")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--report", required=True)
    parser.add_argument("--strict", action="store_true",
                        help="fail on a group over its budget too, not only on a port that was not timed")
    args = parser.parse_args()

    entries = budgets(args.config)
    uncertainty = setup_uncertainty(args.config)

    # Outside and inside time of each port, in ps from the partition registers' mean
    # clock arrival. An input's outside time is its latest arrival at the pin, and
    # its inside time the rest of the period that the capture inside leaves; an
    # output's are the other way round. Both leave out the setup uncertainty.
    outside = defaultdict(dict)
    inside = defaultdict(dict)
    budget_of_group = {}
    problems = []
    misses = []
    rows = 0
    with open(args.ports) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            port, direction, instance = row["port"], row["direction"], row["instance"]
            budget = budget_of(port, direction, entries)
            if budget is None:
                continue
            mean = float(row["mean_clock_max"])
            period = float(row["period"])
            arrived = float(row["arrival_max"]) - mean
            left = mean + period - uncertainty - float(row["required_max"])
            if math.isnan(arrived) or math.isnan(left):
                problems.append(f"{instance}/{port}: no timing at the pin")
                continue
            out_time, in_time = (arrived, left) if direction == "in" else (left, arrived)
            key = (group_of(port), direction)
            budget_of_group[key] = max(budget_of_group.get(key, 0.0), budget)
            outside[key][instance] = max(outside[key].get(instance, -math.inf), out_time)
            inside[key][instance] = max(inside[key].get(instance, -math.inf), in_time)

    if rows == 0 or not outside:
        sys.exit("port_budgets: no ports with budgets in the flat run's table")

    instances = sorted({instance for values in outside.values() for instance in values})
    lines = [
        "Outside time at the partition's ports, worst bit of each group, in ps after the",
        "mean clock arrival at that partition's registers (setup uncertainty excluded)",
        "",
        f"{'group':<16}{'dir':<4}{'budget':>7} " + "".join(f"{name:>9}" for name in instances)
        + f"{'fits':>15}{'derived':>9}  state",
    ]
    over = 0
    for key in sorted(outside):
        group, direction = key
        budget = budget_of_group[key]
        cells = "".join(f"{outside[key].get(name, math.nan):9.1f}" for name in instances)
        low = max(outside[key].values())
        high = period - uncertainty - max(inside[key].values())
        derived = 5.0 * math.ceil(low / 5.0)
        if low > budget:
            over += 1
            state = "over budget"
            misses.append(f"{group} ({direction}): {low:.1f} ps outside in "
                          f"{max(outside[key], key=outside[key].get)}, budget {budget:.0f} ps")
        else:
            state = "holds"
        if derived > high:
            state += ", no budget fits every context"
        lines.append(f"{group:<16}{direction:<4}{budget:7.0f} {cells}{low:7.0f} -{high:5.0f}{derived:9.0f}  {state}")
    lines.append("")
    lines.append(f"{over} port groups over budget in some context" if over else
                 "every port group within its budget in all four contexts")
    lines += [f"miss: {miss}" for miss in misses]
    lines += [f"problem: {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if problems or (args.strict and misses) else 0)


if __name__ == "__main__":
    main()
