#!/usr/bin/env python3
"""The partition's slow timing view with each budgeted port moved out to its budget, for the top's layout."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_budgets import budget_of, budgets, setup_uncertainty  # noqa: E402

# Nominal conditions at which an arc is read: slews in ps at the clock pin and at
# an input, and the outside load that the partition's own sign-off assumes.
CLOCK_SLEW = 20.0
INPUT_SLEW = 20.0

TEMPLATE = re.compile(r'lu_table_template\((\w+)\)\s*\{(.*?)\n\s*\}', re.S)
PIN = re.compile(r'\n(\s*)pin\("([^"]+)"\)\s*\{')
TABLE = re.compile(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\((.*?)\);', re.S)


def clock_period(config_path):
    """The functional core clock's period in ps, from the configuration or a file it includes."""
    paths = [config_path]
    while paths:
        with open(paths.pop(0), 'rb') as handle:
            config = tomllib.load(handle)
        for clock in config.get('timing', {}).get('clock', []):
            if clock.get('name') == 'clk' and 'func' in clock.get('modes', ['func']):
                return clock['period_ns'] * 1000.0
        include = config.get('include', [])
        paths += [include] if isinstance(include, str) else include
    sys.exit(f'budget_view: no period for clk in {config_path}')


def templates(text):
    """Each table template's variables and index values."""
    result = {}
    for name, body in TEMPLATE.findall(text):
        variables = dict(re.findall(r'variable_(\d) : (\w+);', body))
        indices = {key: [float(v) for v in values.split(',')]
                   for key, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        result[name] = [(variables[key], indices[key]) for key in sorted(variables)]
    return result


def parse_values(text):
    return [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', text)]


def format_values(rows):
    return ',\\\n '.join('"' + ','.join(f'{v:.2f}' for v in row) + '"' for row in rows)


def interpolate(axis, value):
    """Index pair and weight for a value on an axis, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    i = 0
    while i < len(axis) - 2 and value > axis[i + 1]:
        i += 1
    return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])


def table_value(rows, template, point):
    """The table's value at the nominal point of each of its variables."""
    axes = [(point[variable], axis) for variable, axis in template]
    if len(axes) == 1:
        i, j, w = interpolate(axes[0][1], axes[0][0])
        line = rows[0]
        return line[i] + w * (line[j] - line[i])
    i, j, w = interpolate(axes[0][1], axes[0][0])
    k, m, u = interpolate(axes[1][1], axes[1][0])
    low = rows[i][k] + u * (rows[i][m] - rows[i][k])
    high = rows[j][k] + u * (rows[j][m] - rows[j][k])
    return low + w * (high - low)


def pin_blocks(text):
    """Start and end of each pin group, with its name."""
    blocks = []
    for match in PIN.finditer(text):
        start = match.start()
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
                if depth == 0:
                    blocks.append((match.group(2), start, position + 1))
                    break
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view', help="the partition's slow timing view")
    parser.add_argument('--config', required=True, help="the partition's sign-off configuration")
    parser.add_argument('--late-derate', type=float, required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    text = Path(args.view).read_text()
    entries = budgets(args.config)
    uncertainty = setup_uncertainty(args.config)
    period = clock_period(args.config)
    with open(args.config, 'rb') as handle:
        config = tomllib.load(handle)
    load = next((entry['load_ff'] for entry in config.get('timing', {}).get('port', [])
                 if 'load_ff' in entry), None)
    if load is None:
        sys.exit('budget_view: no outside load in the configuration')
    shapes = templates(text)

    # The view gives the latest and the earliest clock latency behind the clock
    # pin, not the registers' mean that the budgets count from. Outputs are read
    # from the latest and inputs from the middle of the two, each the harder case
    # for the top.
    tree = {}
    for bound in ('max', 'min'):
        match = re.search(rf'timing_type : {bound}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(([^;]*)\);',
                          text)
        if not match:
            sys.exit(f'budget_view: no {bound}_clock_tree_path in the view')
        tree[bound] = table_value(parse_values(match.group(2)), shapes[match.group(1)],
                                  {'input_net_transition': CLOCK_SLEW})
    latency = tree['max']
    input_latency = (tree['max'] + tree['min']) / 2

    pieces = []
    last = 0
    moved = {}
    for name, start, end in pin_blocks(text):
        block = text[start:end]
        direction = re.search(r'direction : (\w+);', block)
        if not direction or direction.group(1) not in ('input', 'output'):
            continue
        kind = 'in' if direction.group(1) == 'input' else 'out'
        budget = budget_of(name, kind, entries)
        if budget is None:
            continue
        capacitance = float(re.search(r'capacitance : ([0-9.]+);', block).group(1))
        point = {'input_net_transition': CLOCK_SLEW, 'related_pin_transition': CLOCK_SLEW,
                 'constrained_pin_transition': INPUT_SLEW,
                 'total_output_net_capacitance': capacitance + load}

        # An output arrives at its budget: the period, less the uncertainty and the
        # outside time, after the mean clock arrival, as the top's late derate reads
        # it. An input's setup leaves the outside time its budget.
        if kind == 'out':
            wanted = ('cell_rise', 'cell_fall')
            target = (latency + period - uncertainty - budget) / args.late_derate
            timing_type = 'rising_edge'
        else:
            wanted = ('rise_constraint', 'fall_constraint')
            target = period - uncertainty - input_latency - budget
            timing_type = 'setup_rising'
        groups = [g for g in re.split(r'(?=timing\(\)\s*\{)', block)
                  if f'timing_type : {timing_type};' in g and 'related_pin : "clk"' in g]
        tables = [(parse_values(v), shapes[t])
                  for group in groups for kind_name, t, v in TABLE.findall(group) if kind_name in wanted]
        if not tables:
            sys.exit(f'budget_view: pin {name} has a budget but no {timing_type} arc from clk')
        values = [table_value(rows, shape, point) for rows, shape in tables]
        shift = target - max(values)

        # Flat timing splits an output at its driver inside the partition, so the
        # partition's own output net counts as outside there. Each output moves out
        # by the time that its driver spends on that net as well, the arc's slope
        # times the pin's own capacitance.
        if kind == 'out':
            heavier = dict(point, total_output_net_capacitance=point['total_output_net_capacitance'] + 1.0)
            slope = max(table_value(rows, shape, heavier) - table_value(rows, shape, point)
                        for rows, shape in tables)
            shift += slope * capacitance
        if shift <= 0:
            continue
        moved[name] = shift

        def move(match, shift=shift, wanted=wanted):
            if match.group(1) not in wanted:
                return match.group(0)
            rows = [[v + shift for v in row] for row in parse_values(match.group(3))]
            return f'{match.group(1)}({match.group(2)}) {{\n values({format_values(rows)});'

        new_block = re.split(r'(?=timing\(\)\s*\{)', block)
        new_block = ''.join(TABLE.sub(move, g) if g in groups else g for g in new_block)
        pieces.append(text[last:start])
        pieces.append(new_block)
        last = end
    pieces.append(text[last:])
    Path(args.output).write_text(''.join(pieces))

    groups = {}
    for name, shift in moved.items():
        group = name.split('[')[0]
        low, high = groups.get(group, (shift, shift))
        groups[group] = (min(low, shift), max(high, shift))
    print(f'budget view: clock latency {latency:.1f} ps for outputs and {input_latency:.1f} ps for inputs, '
          f'{len(moved)} pins moved out')
    for group in sorted(groups):
        low, high = groups[group]
        print(f'  {group:<16} {low:6.1f} to {high:6.1f} ps')


if __name__ == '__main__':
    main()
