#!/usr/bin/env python3
"""Puts measured figures into a timing model that OpenSTA wrote.

write_timing_model takes the derates out while it measures, gives an output the
latest clock-to-output delay for its earliest change too, leaves the pins' input
transitions out of its checks, and leaves an output's own wire out of its load axis.
The model keeps its pins, clock pins and output transitions. Every check is replaced
by the figures of the session (scripts/port_figures.tcl) as a table over the clock
and data transitions, and every output delay by the late or early figure over the
clock transition, with the model's own load dependence about the load that the
output drove. Figures measured with a cell driving the clock pin are moved to that
cell's transition at the pin and lose its delay on the pin's lumped load.
"""

import argparse
import re
import sys
from collections import defaultdict


class Group:
    def __init__(self, head, name, args):
        self.head = head
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name):
        return [item for item in self.items if isinstance(item, Group) and item.name == name]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', item)
                if match and match.group(1) == name:
                    return match.group(2).strip()
        return None


def parse(lines):
    root = Group('', 'root', '')
    stack = [root]
    for line in lines:
        match = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$', line)
        if match:
            group = Group(line.rstrip('\n'), match.group(1), match.group(2).strip().strip('"'))
            stack[-1].items.append(group)
            stack.append(group)
        elif re.match(r'\s*\}\s*$', line):
            if len(stack) == 1:
                sys.exit('model: unbalanced braces')
            stack.pop()
        else:
            stack[-1].items.append(line.rstrip('\n'))
    if len(stack) != 1:
        sys.exit('model: unbalanced braces')
    return root


def lines_of(group):
    lines = []
    for item in group.items:
        if isinstance(item, Group):
            lines.append(item.head)
            lines += lines_of(item)
            lines.append(item.head[:len(item.head) - len(item.head.lstrip())] + '}')
        else:
            lines.append(item)
    return lines


def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip().strip('"')) if value]


def table_values(group):
    """index_1 and values of a one-axis table, or one value of a scalar one"""
    index = None
    values = None
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*(index_1|values)\s*\((.*)\)\s*;', item)
            if match and match.group(1) == 'index_1':
                index = numbers(match.group(2))
            elif match:
                values = numbers(match.group(2).replace('"', ''))
    if values is None:
        sys.exit(f'model: table {group.head.strip()} has no values')
    return index, values


def interpolate(index, values, point):
    if index is None or len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (point - x0) / (x1 - x0)


def numbers_text(values):
    return ', '.join(f'{value:.5f}' for value in values)


def read_figures(files, delay_kind):
    """The figures of every file, those of an earlier file first: a later file only adds
    checks and delays that the earlier ones lack."""
    merged = None
    for name in files:
        figures = read_file(name, delay_kind)
        if merged is None:
            merged = figures
            continue
        for part, extra in zip(merged[:2], figures[:2]):
            for key, grid in extra.items():
                part.setdefault(key, grid)
        for part, extra in zip(merged[2:], figures[2:]):
            for key, value in extra.items():
                part.setdefault(key, value)
    return merged


def read_file(name, delay_kind):
    checks = defaultdict(dict)
    delays = defaultdict(dict)
    loads = {}
    drives = {}
    pins = {}
    effective = {}
    worse_delay = max if delay_kind == 'late' else min
    with open(name) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'check' and len(fields) == 8:
                    pin, kind, clock, edge = fields[1:5]
                    slews = (float(fields[5]), float(fields[6]))
                    value = float(fields[7])
                    grid = checks[(pin, kind, clock, edge)]
                    grid[slews] = max(value, grid.get(slews, value))
                elif fields[0] == 'delay' and len(fields) == 7:
                    pin, kind, related, edge = fields[1:5]
                    if kind != delay_kind:
                        continue
                    slew = float(fields[5])
                    value = float(fields[6])
                    grid = delays[(pin, related, edge)]
                    grid[slew] = worse_delay(value, grid.get(slew, value))
                elif fields[0] == 'drive' and len(fields) == 7:
                    key = (fields[1], float(fields[2]))
                    drive = tuple(float(value) for value in fields[3:])
                    if key in drives and max(abs(a - b) for a, b in zip(drives[key], drive)) > 1e-6:
                        sys.exit(f'{name}:{number}: another drive for {key}')
                    drives[key] = drive
                elif fields[0] == 'pins' and len(fields) == 3:
                    pins[fields[1]] = float(fields[2])
                elif fields[0] == 'clock_pin' and len(fields) == 5:
                    effective[fields[1]] = float(fields[2])
                elif fields[0] == 'load' and len(fields) == 4:
                    total, external = float(fields[2]), float(fields[3])
                    own = total - external
                    if fields[1] in loads and abs(loads[fields[1]][0] - total) > 1e-6:
                        sys.exit(f'{name}:{number}: another load for {fields[1]}')
                    loads[fields[1]] = (total, own)
                else:
                    raise ValueError(line)
            except ValueError:
                sys.exit(f'{name}:{number}: unreadable line: {line.rstrip()}')
    return checks, delays, loads, drives, pins, effective


def driven(checks, delays, drives):
    """Figures measured with a clock driver, moved to the transition at the clock pin
    with the driver's delay on the lumped load taken off, as the reader adds it back:
    early for a setup check's capture clock, late for a hold check's, and without
    derate for an output."""
    clocks = {key[0] for key in drives}

    def pin_slew(clock, slew):
        if (clock, slew) not in drives:
            sys.exit(f'no drive figure for {clock} at {slew} ns')
        return drives[(clock, slew)]

    for key, grid in checks.items():
        clock, kind = key[2], key[1]
        if clock not in clocks:
            continue
        moved = {}
        for (clock_slew, data_slew), value in grid.items():
            slew, nominal, early, late = pin_slew(clock, clock_slew)
            moved[(slew, data_slew)] = value + early if kind == 'setup' else value - late
        checks[key] = moved
    for key, grid in delays.items():
        if key[1] not in clocks:
            continue
        moved = {}
        for clock_slew, value in grid.items():
            slew, nominal, early, late = pin_slew(key[1], clock_slew)
            moved[slew] = value - nominal
        delays[key] = moved


def grid_axes(grid, name):
    first = sorted({key[0] for key in grid})
    second = sorted({key[1] for key in grid})
    if len(grid) != len(first) * len(second):
        sys.exit(f'{name}: figures missing from the transition grid')
    return first, second


def check_group(indent, pin, kind, clock, edge, grid, templates):
    clock_slews, data_slews = grid_axes(grid, f'{kind} of {pin}')
    lines = [f'{indent}  related_pin : "{clock}";',
             f'{indent}  timing_type : {kind}_{"rising" if edge == "rise" else "falling"};']
    if len(grid) == 1:
        value = next(iter(grid.values()))
        for table in ('rise_constraint', 'fall_constraint'):
            lines += [f'{indent}  {table}(scalar) {{', f'{indent}    values("{value:.5f}");', f'{indent}  }}']
    else:
        template = templates.setdefault(('check', tuple(clock_slews), tuple(data_slews)),
                                        f'check_template_{len(templates) + 1}')
        rows = ', \\\n'.join(f'{indent}      "{numbers_text([grid[(clock_slew, data_slew)] for data_slew in data_slews])}"'
                             for clock_slew in clock_slews)
        for table in ('rise_constraint', 'fall_constraint'):
            lines += [f'{indent}  {table}({template}) {{',
                      f'{indent}    index_1("{numbers_text(clock_slews)}");',
                      f'{indent}    index_2("{numbers_text(data_slews)}");',
                      f'{indent}    values( \\', rows + ');', f'{indent}  }}']
    group = Group(f'{indent}timing() {{', 'timing', '')
    group.items = lines
    return group


def delay_group(indent, pin, related, edge, grid, load, old, load_scale, margin, templates):
    clock_slews = sorted(grid)
    total, own = load
    if edge == 'none':
        timing_type = 'combinational'
    else:
        timing_type = 'rising_edge' if edge == 'rise' else 'falling_edge'
    lines = [f'{indent}  related_pin : "{related}";']
    sense = old.attribute('timing_sense')
    if sense:
        lines.append(f'{indent}  timing_sense : {sense};')
    lines.append(f'{indent}  timing_type : {timing_type};')
    for delay_table, slew_table in (('cell_rise', 'rise_transition'), ('cell_fall', 'fall_transition')):
        tables = old.groups(delay_table)
        slews = old.groups(slew_table)
        if len(tables) != 1 or len(slews) != 1:
            sys.exit(f'model: no {delay_table} and {slew_table} on {pin}')
        index, values = table_values(tables[0])
        if index is None:
            index = [total - own]
            values = values[:1]
        reference = interpolate(index, values, total)
        rows = [[grid[clock_slew] + margin + load_scale * (interpolate(index, values, point + own) - reference)
                 for point in index] for clock_slew in clock_slews]
        template = templates.setdefault(('delay', tuple(clock_slews), tuple(index)),
                                        f'delay_template_{len(templates) + 1}')
        text = ', \\\n'.join(f'{indent}      "{numbers_text(row)}"' for row in rows)
        lines += [f'{indent}  {delay_table}({template}) {{',
                  f'{indent}    index_1("{numbers_text(clock_slews)}");',
                  f'{indent}    index_2("{numbers_text(index)}");',
                  f'{indent}    values( \\', text + ');', f'{indent}  }}']
        lines += [slews[0].head] + lines_of(slews[0]) + [slews[0].head[:len(slews[0].head) - len(slews[0].head.lstrip())] + '}']
    group = Group(f'{indent}timing() {{', 'timing', '')
    group.items = lines
    return group


def envelope(checks, delays, kinds, delay_kind):
    """The top's clock at a partition pin has more load than the driver session gives it
    (the top's own wire), so the top reads a table at a clock transition no smaller than
    the one that the figure was measured at. Where a larger transition would read better,
    each entry takes the worst of those at smaller clock transitions: the largest setup
    check, or the smallest early output delay."""
    if 'setup' in kinds:
        for key, grid in checks.items():
            if key[1] != 'setup':
                continue
            clock_slews, data_slews = grid_axes(grid, f'setup of {key[0]}')
            for data_slew in data_slews:
                worst = None
                for clock_slew in clock_slews:
                    worst = grid[(clock_slew, data_slew)] if worst is None else max(worst, grid[(clock_slew, data_slew)])
                    grid[(clock_slew, data_slew)] = worst
    if 'delays' in kinds:
        worse = min if delay_kind == 'early' else max
        for key, grid in delays.items():
            worst = None
            for clock_slew in sorted(grid):
                worst = grid[clock_slew] if worst is None else worse(worst, grid[clock_slew])
                grid[clock_slew] = worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('model')
    parser.add_argument('figures', nargs='+')
    parser.add_argument('--delays', choices=('late', 'early'), required=True,
                        help='which output change the delays give')
    parser.add_argument('--load-scale', type=float, default=1.0,
                        help='factor on the load dependence, the derate that the reader does not apply')
    parser.add_argument('--delay-margin', type=float, default=0.0,
                        help='ns added to every output delay, negative for an early model')
    parser.add_argument('--input-pin-load', action='store_true',
                        help="give each data input its loads' pins alone, without the wire")
    parser.add_argument('--effective-clock-load', action='store_true',
                        help='give each clock input the lumped load on which the driving cell of the '
                             'constraints gives the transition that its wire gives')
    parser.add_argument('--envelope', action='append', choices=('setup', 'delays'), default=[],
                        help='the worst value at or below each clock transition, for setup checks or delays')
    parser.add_argument('--library', help='new library name')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    with open(options.model) as source:
        root = parse(source.readlines())
    libraries = root.groups('library')
    if len(libraries) != 1:
        sys.exit('model: not one library')
    library = libraries[0]
    cells = library.groups('cell')
    if len(cells) != 1:
        sys.exit('model: not one cell')
    checks, delays, loads, drives, input_pins, effective = read_figures(options.figures, options.delays)
    driven(checks, delays, drives)
    envelope(checks, delays, options.envelope, options.delays)
    if not checks and not delays:
        sys.exit('no figures')

    pins = {}
    for item in cells[0].items:
        if isinstance(item, Group) and item.name == 'pin':
            pins[item.args] = item
        elif isinstance(item, Group) and item.name == 'bus':
            for pin in item.groups('pin'):
                pins[pin.args] = pin

    templates = {}
    used = set()
    for name, pin in pins.items():
        if pin.attribute('clock') == 'true':
            if options.effective_clock_load:
                if name not in effective:
                    sys.exit(f'no effective load figure for {name}')
                pin.items = [re.sub(r'capacitance : \S+;', f'capacitance : {effective[name]:.5f};', item)
                             if isinstance(item, str) else item for item in pin.items]
            continue
        direction = pin.attribute('direction')
        old = pin.groups('timing')
        indent = old[0].head[:len(old[0].head) - len(old[0].head.lstrip())] if old else \
            pin.head[:len(pin.head) - len(pin.head.lstrip())] + '  '
        new = []
        if direction == 'input':
            if options.input_pin_load and (old or name in input_pins):
                if name not in input_pins:
                    sys.exit(f'no pin load figure for {name}')
                pin.items = [re.sub(r'capacitance : \S+;', f'capacitance : {input_pins[name]:.5f};', item)
                             if isinstance(item, str) else item for item in pin.items]
            keys = sorted(key for key in checks if key[0] == name)
            for key in keys:
                new.append(check_group(indent, *key, checks[key], templates))
                used.add(('check', key))
            covered = {(key[2], f'{key[1]}_{"rising" if key[3] == "rise" else "falling"}') for key in keys}
        elif direction == 'output':
            keys = sorted(key for key in delays if key[0] == name)
            if keys and name not in loads:
                sys.exit(f'no load figure for {name}')
            for key in keys:
                pin_name, related, edge = key
                timing_type = {'rise': 'rising_edge', 'fall': 'falling_edge', 'none': 'combinational'}[edge]
                shapes = [group for group in old if group.attribute('related_pin') == related
                          and group.attribute('timing_type') == timing_type] or old
                if not shapes:
                    sys.exit(f'model: no delay arc on {name} to take its load dependence from')
                new.append(delay_group(indent, name, related, edge, delays[key], loads[name], shapes[0],
                                       options.load_scale, options.delay_margin, templates))
                used.add(('delay', key))
            covered = {(key[1], {'rise': 'rising_edge', 'fall': 'falling_edge', 'none': 'combinational'}[key[2]])
                       for key in keys}
        else:
            continue
        for group in old:
            arc = (group.attribute('related_pin'), group.attribute('timing_type'))
            if arc not in covered:
                sys.exit(f'model: arc {arc[1]} from {arc[0]} on {name} has no figure')
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.name == 'timing')] + new

    unused = [key for key in list(checks) if ('check', key) not in used] + \
             [key for key in list(delays) if ('delay', key) not in used]
    if unused:
        sys.exit(f'{len(unused)} figures on no pin of the model, first {unused[0]}')

    # templates after the model's own
    position = max((number for number, item in enumerate(library.items)
                    if isinstance(item, Group) and item.name == 'lu_table_template'), default=0) + 1
    for (kind, first, second), name in sorted(templates.items(), key=lambda entry: entry[1]):
        template = Group(f'  lu_table_template({name}) {{', 'lu_table_template', name)
        variables = ('related_pin_transition', 'constrained_pin_transition') if kind == 'check' else \
            ('input_net_transition', 'total_output_net_capacitance')
        template.items = [f'    variable_1 : {variables[0]};', f'    variable_2 : {variables[1]};',
                          f'    index_1("{numbers_text(first)}");', f'    index_2("{numbers_text(second)}");']
        library.items.insert(position, template)
        position += 1
    if options.library:
        library.head = re.sub(r'\(.*\)', f'({options.library})', library.head, count=1)

    with open(options.out, 'w') as output:
        output.write('\n'.join(lines_of(root)) + '\n')


if __name__ == '__main__':
    main()
