#!/usr/bin/env python3
"""Port timing of the slow and fast Liberty views, and a check that the fast one is faster."""

import argparse
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = (args or '').strip().strip('"')
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    statement = re.compile(r'\s*([A-Za-z_]\w*)\s*(?:\(([^)]*)\))?\s*(?::\s*("[^"]*"|[^;{}]*?)\s*)?([;{])', re.S)
    close = re.compile(r'\s*\}')
    root = Group('root', '')
    stack = [root]
    position = 0
    while position < len(text):
        match = close.match(text, position)
        if match:
            stack.pop()
            position = match.end()
            continue
        match = statement.match(text, position)
        if not match:
            break
        kind, args, value, end = match.groups()
        if end == '{':
            group = Group(kind, args)
            stack[-1].children.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[kind] = value.strip('"') if value is not None else (args or '').strip()
        position = match.end()
    if text[position:].strip() or len(stack) != 1:
        sys.exit('check views: %s does not parse near character %d' % (path, position))
    libraries = root.find('library')
    if len(libraries) != 1:
        sys.exit('check views: %s holds %d libraries' % (path, len(libraries)))
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace('"', '').replace(' ', '').split(',') if item]


def interpolate(axis, values, point):
    """Linear in one axis, extended beyond the table's ends."""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class View:
    def __init__(self, path, load):
        self.path = path
        self.library = parse(path)
        attributes = self.library.attributes
        self.time_scale = {'1ps': 1.0, '1ns': 1000.0}[attributes.get('time_unit', '1ns')]
        unit = attributes.get('capacitive_load_unit', '1,pf').replace(' ', '').lower()
        self.load = load if unit.endswith('ff') else load / 1000.0
        self.templates = {template.args: template for template in self.library.find('lu_table_template')}
        cells = self.library.find('cell')
        if len(cells) != 1:
            sys.exit('check views: %s holds %d cells' % (path, len(cells)))
        self.pins = {}
        for group in cells[0].children:
            for pin in [group] if group.kind == 'pin' else group.find('pin'):
                self.pins[pin.args] = pin

    def table(self, group):
        """The table's value, in ps, at zero transition and the load given."""
        template = self.templates.get(group.args)
        point = {'input_net_transition': 0.0, 'related_pin_transition': 0.0,
                 'constrained_pin_transition': 0.0, 'total_output_net_capacitance': self.load}
        axes = []
        for index in ('1', '2'):
            variable = template.attributes.get('variable_' + index) if template else None
            if variable is None:
                break
            axis = group.attributes.get('index_' + index, template.attributes.get('index_' + index))
            axes.append((numbers(axis), point[variable]))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', group.attributes['values'])]
        if len(axes) == 2:
            column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
            value = interpolate(axes[0][0], column, axes[0][1])
        elif len(axes) == 1:
            value = interpolate(axes[0][0], rows[0], axes[0][1])
        else:
            value = rows[0][0]
        return value * self.time_scale

    def arcs(self, bus, timing_type, tables, early=None, clock='clk'):
        """Every value of the bus's arcs of one type from the clock."""
        found = []
        for name, pin in self.pins.items():
            if name.split('[')[0] != bus:
                continue
            for timing in pin.find('timing'):
                attributes = timing.attributes
                if attributes.get('timing_type') != timing_type:
                    continue
                if attributes.get('related_pin', clock) != clock:
                    continue
                if early is not None and ('sdf_cond' in attributes) != early:
                    continue
                found += [self.table(table) for table in timing.children if table.kind in tables]
        return found


def figures(view):
    delays = ('cell_rise', 'cell_fall')
    constraints = ('rise_constraint', 'fall_constraint')
    found = {
        'clk latency, early': view.arcs('clk', 'min_clock_tree_path', delays),
        'clk latency, late': view.arcs('clk', 'max_clock_tree_path', delays),
        'm_axis_tdata clock to output, early': view.arcs('m_axis_tdata', 'rising_edge', delays, early=True),
        'm_axis_tdata clock to output, late': view.arcs('m_axis_tdata', 'rising_edge', delays, early=False),
        's_axis_tdata setup': view.arcs('s_axis_tdata', 'setup_rising', constraints),
        's_axis_tdata hold': view.arcs('s_axis_tdata', 'hold_rising', constraints),
        'clk minimum period': view.arcs('clk', 'minimum_period', constraints),
        'hclk minimum period': view.arcs('hclk', 'minimum_period', constraints, clock='hclk'),
    }
    return {name: (min(values), max(values)) if values else None for name, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--load', type=float, default=4.0, help='output load in fF')
    arguments = parser.parse_args()

    views = {'SS': View(arguments.slow, arguments.load), 'FF': View(arguments.fast, arguments.load)}
    results = {corner: figures(view) for corner, view in views.items()}

    print('check views: ps at 0 ps transition and %g fF, min to max over the bus' % arguments.load)
    print('%-38s %-20s %-20s' % ('', 'SS', 'FF'))
    print('%-38s %-20s %-20s' % ('view', *[views[corner].path.split('/')[-1] for corner in views]))
    print('%-38s %-20s %-20s' % ('library', *[views[corner].library.args for corner in views]))
    print('%-38s %-20s %-20s' % ('nominal V and C', *['%s V %s C' % (
        views[corner].library.attributes.get('nom_voltage'),
        views[corner].library.attributes.get('nom_temperature')) for corner in views]))
    for name in results['SS']:
        cells = []
        for corner in views:
            pair = results[corner][name]
            cells.append('missing' if pair is None else '%.1f to %.1f' % pair)
        print('%-38s %-20s %-20s' % (name, *cells))

    failures = []
    compared = (('m_axis_tdata clock to output, early', 0), ('m_axis_tdata clock to output, late', 1),
                ('clk minimum period', 1), ('hclk minimum period', 1))
    for name, side in compared:
        slow, fast = results['SS'][name], results['FF'][name]
        if slow is None or fast is None:
            failures.append('%s is missing' % name)
        elif fast[side] >= slow[side]:
            failures.append('%s: FF %.1f ps is not below SS %.1f ps' % (name, fast[side], slow[side]))
    for failure in failures:
        print('check views: FAIL ' + failure)
    if failures:
        sys.exit(1)
    print('check views: PASS, the FF view is the faster in clock to output and period')


if __name__ == '__main__':
    main()
