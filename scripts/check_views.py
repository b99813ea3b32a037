#!/usr/bin/env python3
"""Hold a block's timing model to the block's own static timing, and its
abstract LEF to the routed outline."""

import argparse
import bisect
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


# liberty

def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Return the tree of groups: each is (kind, arguments, attributes, children)."""
    try:
        tokens = liberty_tokens(open(path).read())
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f'{path}: ends inside a group')
        position += 1
        return tokens[position - 1]

    def group(kind, arguments):
        attributes = defaultdict(list)
        children = []
        while True:
            name = take()
            if name == '}':
                return (kind, arguments, attributes, children)
            mark = take()
            if mark == ':':
                value = []
                while (token := take()) != ';':
                    value.append(token)
                attributes[name].append(' '.join(value).strip('"'))
            elif mark == '(':
                values = []
                while (token := take()) != ')':
                    if token != ',':
                        values.append(token.strip('"'))
                following = take()
                if following == '{':
                    children.append(group(name, values))
                elif following == ';':
                    attributes[name].append(values)
                else:
                    raise ParseError(f'{path}: unexpected {following!r} after {name}(...)')
            else:
                raise ParseError(f'{path}: unexpected {mark!r} after {name!r}')

    if take() != 'library' or take() != '(':
        raise ParseError(f'{path}: no library group')
    name = take().strip('"')
    if take() != ')' or take() != '{':
        raise ParseError(f'{path}: malformed library header')
    return group('library', [name])


def numbers(text):
    try:
        return [float(value) for value in text.split(',')]
    except ValueError:
        raise ParseError(f'bad number list {text!r}')


class Table:
    def __init__(self, template, group):
        self.index_1 = template.get('index_1')
        self.index_2 = template.get('index_2')
        self.variables = (template.get('variable_1'), template.get('variable_2'))
        local = group[2]
        if 'index_1' in local:
            self.index_1 = numbers(local['index_1'][0][0])
        if 'index_2' in local:
            self.index_2 = numbers(local['index_2'][0][0])
        if 'values' not in local:
            raise ParseError(f'table {group[0]} without values')
        self.rows = [numbers(row) for row in local['values'][0]]

    def lookup(self, **axes):
        """Bilinear lookup; a variable that is not given is taken at its first index."""
        if len(self.rows) == 1 and self.index_2 is None and self.index_1 is None:
            return self.rows[0][0]
        points = []
        for variable, index in zip(self.variables, (self.index_1, self.index_2)):
            if variable is None or index is None:
                continue
            points.append((index, axes.get(variable, index[0])))
        if len(points) == 1:
            index, x = points[0]
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(index, values, x)
        (index_1, x_1), (index_2, x_2) = points
        column = [interpolate(index_2, row, x_2) for row in self.rows]
        return interpolate(index_1, column, x_1)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def model_arcs(path, cell_name):
    """{pin: [(related pin, timing type, early, {table name: Table})]} and
    {pin: capacitance}"""
    library = parse_liberty(path)
    templates = {}
    cell = None
    for child in library[3]:
        if child[0] == 'lu_table_template':
            templates[child[1][0]] = {
                key: numbers(child[2][key][0][0]) if key.startswith('index') else child[2][key][0]
                for key in child[2]}
        elif child[0] == 'cell' and child[1][0] == cell_name:
            cell = child
    if cell is None:
        raise ParseError(f'{path}: no cell {cell_name}')

    def pins(group):
        for child in group[3]:
            if child[0] == 'pin':
                yield child
            elif child[0] == 'bus':
                yield from pins(child)

    arcs = {}
    capacitances = {}
    for pin in pins(cell):
        capacitances[pin[1][0]] = float(pin[2].get('capacitance', ['0'])[0])
        found = []
        for timing in pin[3]:
            if timing[0] != 'timing':
                continue
            attributes = timing[2]
            tables = {}
            for table in timing[3]:
                template = templates.get(table[1][0], {}) if table[1] and table[1][0] != 'scalar' else {}
                tables[table[0]] = Table(template, table)
            found.append((attributes.get('related_pin', [''])[0], attributes.get('timing_type', [''])[0],
                          'sdf_cond' in attributes, tables))
        arcs[pin[1][0]] = found
    return arcs, capacitances


# static timing report

def path_figures(text):
    """Figures of one reported path: launch, arrival, reference and required
    times, uncertainty, and whether a set_max_delay bounds it."""
    lines = text.splitlines()
    figures = {'bounded': False, 'uncertainty': 0.0}
    arrival_at = None
    for number, line in enumerate(lines):
        times = re.findall(r'-?\d+\.\d+', line)
        if 'data arrival time' in line and arrival_at is None:
            arrival_at = number
            figures['arrival'] = float(times[-1])
        elif arrival_at is None:
            if 'input external delay' in line:
                figures['launch'] = float(times[-1])
            elif re.search(r'clock \S+ \((rise|fall) edge\)', line) and 'launch' not in figures:
                figures['launch'] = float(times[-1])
        else:
            if re.search(r'clock \S+ \((rise|fall) edge\)', line) and 'reference' not in figures:
                figures['reference'] = float(times[-1])
            elif re.search(r'\b(max|min)_delay\b', line) and 'reference' not in figures:
                figures['reference'] = float(times[-1])
                figures['bounded'] = True
            elif 'clock uncertainty' in line:
                figures['uncertainty'] = float(times[0])
            elif 'data required time' in line and 'required' not in figures:
                figures['required'] = float(times[-1])
    missing = {'launch', 'arrival', 'reference', 'required'} - set(figures)
    if missing:
        raise ParseError(f'path without {", ".join(sorted(missing))}')
    return figures


def parse_report(path):
    """{(port, delay): (direction, figures or None)}"""
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    sections = re.split(r'^port ', text, flags=re.M)
    if sections[0].strip():
        raise ParseError(f'{path}: text before the first port')
    found = {}
    for section in sections[1:]:
        head, _, body = section.partition('\n')
        fields = head.split()
        if len(fields) != 3 or fields[1] not in ('input', 'output') or fields[2] not in ('max', 'min'):
            raise ParseError(f'{path}: bad section head {head!r}')
        port, direction, delay = fields
        if 'No paths found' in body:
            found[(port, delay)] = (direction, None)
            continue
        try:
            found[(port, delay)] = (direction, path_figures(body))
        except (ParseError, IndexError, ValueError) as error:
            raise ParseError(f'{path}: port {port} {delay}: {error}')
    if not found:
        raise ParseError(f'{path}: no ports')
    return found


def parse_constraints(path):
    """Output loads and the late and early derates of write_sdc's file."""
    loads = {}
    derate = {'late': 1.0, 'early': 1.0}
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f'{path}: {error}')
    for match in re.finditer(r'^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]', text, re.M):
        for port in match.group(2).split():
            loads[port] = float(match.group(1))
    for match in re.finditer(r'^set_timing_derate -(late|early) (\S+)\s*$', text, re.M):
        derate[match.group(1)] = float(match.group(2))
    if re.search(r'^set_timing_derate .*-(cell_delay|net_delay)', text, re.M):
        raise ParseError(f'{path}: cell and net derates differ, so one factor cannot scale the model')
    return loads, derate


# comparison

def group_of(port):
    return re.sub(r'\[\d+\]$', '', port)


def model_figure(arcs, kind, clock, load):
    """Worst model figure of a port, or None if the model has no such arc."""
    values = []
    for related, timing_type, early, tables in arcs:
        if related != clock:
            continue
        if kind in ('setup', 'hold') and timing_type == f'{kind}_rising':
            values += [table.lookup() for name, table in tables.items() if name.endswith('_constraint')]
        elif kind in ('late', 'early') and timing_type == 'rising_edge' and early == (kind == 'early'):
            values += [table.lookup(total_output_net_capacitance=load)
                       for name, table in tables.items() if name.startswith('cell_')]
    if not values:
        return None
    return max(values) if kind != 'early' else min(values)


def check_timing(arguments):
    failures = []
    try:
        arcs, capacitances = model_arcs(arguments.lib, arguments.cell)
        report = parse_report(arguments.report)
        loads, derate = parse_constraints(arguments.sdc)
        clocks = parse_clocks(arguments.report)
    except ParseError as error:
        print(f'FAIL cannot parse: {error}')
        print('FAILED')
        return 1

    # one row per port group and figure: worst model, worst timing, worst gap
    rows = {}
    bounded = set()
    untimed = set()
    for (port, delay), (direction, figures) in sorted(report.items()):
        group = group_of(port)
        if figures is None:
            untimed.add((group, direction))
            continue
        if figures['bounded']:
            bounded.add(group)
            continue
        clock = clocks.get((port, delay))
        if direction == 'input':
            kind = 'setup' if delay == 'max' else 'hold'
            # the model's constraints leave the clock uncertainty to the chip
            inside = figures['arrival'] - figures['launch']
            window = figures['required'] - figures['reference']
            timing = inside - window if kind == 'setup' else window - inside
            timing -= abs(figures['uncertainty'])
            scale = 1.0
        else:
            kind = 'late' if delay == 'max' else 'early'
            timing = figures['arrival'] - figures['launch']
            # the model's delays are the cells' own, which the chip derates
            scale = derate['late' if kind == 'late' else 'early']
            if port not in loads:
                failures.append(f'no output load for {port} in {arguments.sdc}')
                continue
        # the chip's timer adds the pin's own capacitance, which stands for
        # the wire inside, to the load on the model's output
        load = loads.get(port, 0.0) + capacitances.get(port, 0.0)
        model = model_figure(arcs.get(port, []), kind, clock, load)
        row = rows.setdefault((group, kind), {'bits': 0, 'missing': 0, 'model': None, 'timing': None, 'gap': 0.0})
        row['bits'] += 1
        if model is None:
            row['missing'] += 1
            continue
        model *= scale
        gap = model - timing
        pick = max if kind != 'early' else min
        row['model'] = model if row['model'] is None else pick(row['model'], model)
        row['timing'] = timing if row['timing'] is None else pick(row['timing'], timing)
        if abs(gap) > abs(row['gap']):
            row['gap'] = gap

    # arcs that the block's own timing does not have
    timed = {port for (port, _), (_, figures) in report.items() if figures is not None}
    for port, found in arcs.items():
        checks = [arc for arc in found if arc[1] in ('setup_rising', 'hold_rising', 'rising_edge')]
        if checks and port not in timed:
            failures.append(f'{port}: the model times it, the block leaves it untimed')

    names = {'setup': 'setup', 'hold': 'hold', 'late': 'clock to output', 'early': 'clock to output, min'}
    print(f'{arguments.title}: model {arguments.lib}')
    print(f'tolerance {arguments.tolerance:.3f} ns, model delays times derate {derate["late"]:.3f} late and '
          f'{derate["early"]:.3f} early, constraints without clock uncertainty')
    print(f'{"group":<16} {"figure":<22} {"bits":>4} {"model":>8} {"timing":>8} {"gap":>8}')
    for (group, kind), row in sorted(rows.items()):
        if row['missing']:
            print(f'{group:<16} {names[kind]:<22} {row["bits"]:>4} {"missing":>8}')
            failures.append(f'{group}: {names[kind]} missing from the model for {row["missing"]} of {row["bits"]} bits')
            continue
        mark = '' if abs(row['gap']) <= arguments.tolerance else '  over'
        print(f'{group:<16} {names[kind]:<22} {row["bits"]:>4} {row["model"]:>8.3f} {row["timing"]:>8.3f} '
              f'{row["gap"]:>+8.3f}{mark}')
        if mark:
            failures.append(f'{group}: {names[kind]} off by {row["gap"]:+.3f} ns')
    compared = [(abs(row['gap']), row['gap'], group, kind) for (group, kind), row in rows.items() if not row['missing']]
    if compared:
        _, gap, group, kind = max(compared)
        print(f'worst gap {gap:+.3f} ns ({group}, {names[kind]}) of {len(compared)} figures, '
              f'tolerance {arguments.tolerance:.3f} ns')
    for group in sorted(bounded):
        print(f'{group:<16} bounded by set_max_delay, not compared')
    for group, direction in sorted(untimed):
        if not any(key[0] == group for key in rows) and group not in bounded:
            print(f'{group:<16} untimed in this mode')

    for failure in failures:
        print(f'FAIL {failure}')
    print('FAILED' if failures else 'PASSED')
    return 1 if failures else 0


def parse_clocks(path):
    """Clock of each reported path, from its start or end point line."""
    clocks = {}
    text = open(path).read()
    for section in re.split(r'^port ', text, flags=re.M)[1:]:
        head, _, body = section.partition('\n')
        fields = head.split()
        if len(fields) != 3:
            continue
        port, direction, delay = fields
        side = 'Startpoint' if direction == 'input' else 'Endpoint'
        match = re.search(rf'^{side}: \S+ \((?:input|output) port clocked by (\S+)\)', body, re.M)
        if match:
            clocks[(port, delay)] = match.group(1)
        elif 'No paths found' not in body:
            raise ParseError(f'{path}: port {port} {delay}: no clock on its {side.lower()}')
    return clocks


# abstract

def check_abstract(arguments):
    failures = []
    try:
        lef = open(arguments.lef).read()
        with open(arguments.def_file) as handle:
            head = ''.join(line for _, line in zip(range(400), handle))
    except OSError as error:
        print(f'FAIL cannot read: {error}')
        print('FAILED')
        return 1
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', head, re.M)
    die = re.search(r'^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', head, re.M)
    size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', lef, re.M)
    if not (units and die and size):
        print('FAIL cannot parse: die area or size not found')
        print('FAILED')
        return 1
    scale = float(units.group(1))
    width = (float(die.group(3)) - float(die.group(1))) / scale
    height = (float(die.group(4)) - float(die.group(2))) / scale
    lef_width, lef_height = float(size.group(1)), float(size.group(2))
    print(f'size {lef_width} x {lef_height} um, routed die {width} x {height} um')
    if abs(lef_width - width) > 1e-3 or abs(lef_height - height) > 1e-3:
        failures.append('size differs from the routed die')

    sides = defaultdict(int)
    supplies = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1', lef, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r'USE (\w+)', body)
        layers = set(re.findall(r'^\s*LAYER (\w+) ;', body, re.M))
        if use and use.group(1) in ('POWER', 'GROUND'):
            supplies[name] = layers
            continue
        rects = [[float(value) for value in rect]
                 for rect in re.findall(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', body)]
        if len(layers) != 1 or not rects:
            failures.append(f'pin {name}: expected one layer with shapes, found {sorted(layers)}')
            continue
        layer = layers.pop()
        edges = set()
        for x_1, y_1, x_2, y_2 in rects:
            edges |= {edge for edge, touches in (('west', x_1 <= 0), ('south', y_1 <= 0),
                                                 ('east', x_2 >= width), ('north', y_2 >= height)) if touches}
        if len(edges) != 1:
            failures.append(f'pin {name}: not on exactly one edge ({sorted(edges)})')
            continue
        sides[(edges.pop(), layer)] += 1
    for (edge, layer), count in sorted(sides.items()):
        print(f'signal pins: {count} on the {edge} edge, {layer}')
    for name, layers in sorted(supplies.items()):
        print(f'supply pin {name}: {", ".join(sorted(layers))}')
        if layers != {arguments.supply_layer}:
            failures.append(f'supply pin {name} on {sorted(layers)}, not {arguments.supply_layer}')
    if len(supplies) < 2:
        failures.append('fewer than two supply pins')

    obstruction = re.search(r'^  OBS\n(.*?)^  END', lef, re.M | re.S)
    covered = set(re.findall(r'LAYER (\w+) ;', obstruction.group(1))) if obstruction else set()
    print(f'obstructions: {", ".join(sorted(covered))}')
    for layer in arguments.obstructed:
        if layer not in covered:
            failures.append(f'no obstruction on {layer}')
    for layer in arguments.forbidden:
        if re.search(rf'LAYER {layer} ;', lef):
            failures.append(f'{layer} drawn in the abstract')

    for failure in failures:
        print(f'FAIL {failure}')
    print('FAILED' if failures else 'PASSED')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    timing = commands.add_parser('timing', help='timing model against static timing')
    timing.add_argument('--lib', required=True)
    timing.add_argument('--report', required=True, help='ports report of check_views.tcl')
    timing.add_argument('--sdc', required=True, help='the constraints as the timing session wrote them')
    timing.add_argument('--cell', required=True)
    timing.add_argument('--tolerance', type=float, required=True, help='ns')
    timing.add_argument('--title', default='timing model')
    abstract = commands.add_parser('abstract', help='abstract LEF against the routed DEF')
    abstract.add_argument('--lef', required=True)
    abstract.add_argument('--def', dest='def_file', required=True)
    abstract.add_argument('--supply-layer', required=True)
    abstract.add_argument('--obstructed', nargs='+', required=True)
    abstract.add_argument('--forbidden', nargs='*', default=[])
    arguments = parser.parse_args()
    return check_timing(arguments) if arguments.command == 'timing' else check_abstract(arguments)


if __name__ == '__main__':
    sys.exit(main())
