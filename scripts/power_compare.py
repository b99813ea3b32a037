#!/usr/bin/env python3
"""Power by cell class and workload toggles per cycle, for two sign-off runs."""
import argparse
import csv
import re
import sys
from collections import defaultdict

PORT_GROUPS = ['raw_data', 'mv_data', 'map_in_data', 'map_out_data', 'rgb_data']


def cell_class(instance, cell):
    if cell.startswith('RM_IHPSG13'):
        return 'SRAM macros'
    if instance.startswith(('clkbuf', 'clkload', 'sram_clock', 'sram_lead')) or 'lgcp' in cell:
        return 'clock tree and gates'
    if re.match(r'sg13g2_s?df', cell):
        return 'flip-flops'
    if instance.startswith('hold'):
        return 'hold buffers'
    if re.match(r'sg13g2_(buf|inv|dlygate)', cell):
        return 'other buffers and inverters'
    if re.match(r'sg13g2_(fill|decap|antenna|tie)', cell):
        return 'fill, ties and diodes'
    return 'logic'


def read_power(run):
    classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    path = f'{run}/power/instances.tsv'
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter='\t'))
    if not rows:
        sys.exit(f'{path}: no instances')
    for row in rows:
        entry = classes[cell_class(row['instance'], row['cell'])]
        entry[0] += float(row['internal_w'])
        entry[1] += float(row['switching_w'])
        entry[2] += float(row['total_w'])
        entry[3] += 1
    return classes


def read_activity(run):
    rates = {}
    path = f'{run}/activity/activity.tcl'
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            line = line.rstrip('\n')

            # the loop that applies the table ends the file
            if line.startswith('foreach '):
                break
            match = pattern.match(line)
            if not match:
                sys.exit(f'{path}: unparsed line {line[:80]}')
            rates[match.group(1).replace('\\', '')] = float(match.group(2))
    if 'pix_clk' not in rates:
        sys.exit(f'{path}: no pix_clk activity')
    return rates


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    def line(cells):
        return '  '.join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines = [rule, line(header), rule] + [line(row) for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='sign-off run folder of the slower grade')
    parser.add_argument('--other', required=True, help='sign-off run folder of the faster grade')
    parser.add_argument('--names', nargs=2, default=['126 MHz', '151.2 MHz'])
    args = parser.parse_args()

    base_power, other_power = read_power(args.base), read_power(args.other)
    base_rates, other_rates = read_activity(args.base), read_activity(args.other)

    # cycles a second from the clock's own toggle rate
    base_frequency = base_rates['pix_clk'] / 2
    other_frequency = other_rates['pix_clk'] / 2
    ratio = other_frequency / base_frequency
    print(f'pix_clk {base_frequency / 1e6:.2f} and {other_frequency / 1e6:.2f} MHz, ratio {ratio:.3f}\n')

    rows = []
    base_total = other_total = 0.0
    for name in sorted(set(base_power) | set(other_power), key=lambda key: -other_power[key][2]):
        base, other = base_power[name], other_power[name]
        base_total += base[2]
        other_total += other[2]
        scaled = base[2] * ratio
        rows.append([name, f'{base[3]:,}', f'{other[3]:,}', f'{base[2] * 1e3:.2f}', f'{other[2] * 1e3:.2f}',
                     f'{scaled * 1e3:.2f}', f'{(other[2] - scaled) * 1e3:+.2f}'])
    rows.append(['total', '', '', f'{base_total * 1e3:.2f}', f'{other_total * 1e3:.2f}',
                 f'{base_total * ratio * 1e3:.2f}', f'{(other_total - base_total * ratio) * 1e3:+.2f}'])
    print(table(['Class', f'Cells {args.names[0]}', f'Cells {args.names[1]}', f'{args.names[0]} mW',
                 f'{args.names[1]} mW', 'Scaled by frequency mW', 'Excess mW'], rows))

    # toggles a cycle: ports by group, register outputs by unit, and every
    # cell output, so that each net counts once
    def per_cycle(names, rates, frequency):
        return sum(rates[name] for name in names) / frequency

    def register_outputs(rates):
        units = defaultdict(list)
        for name in rates:
            if name.endswith('$_DFF_P_.Q'):
                units[name.split('.')[0]].append(name)
        return units

    def cell_outputs(rates):
        return [name for name in rates if re.search(r'\.(X|Y|Q|Q_N|L_HI|L_LO|GCLK|A_DOUT\[\d+\])$', name)]

    rows = []
    for group in PORT_GROUPS:
        names = [name for name in base_rates if name.startswith(group + '[')]
        if any(name not in other_rates for name in names):
            sys.exit(f'{group}: not in both runs')
        base = per_cycle(names, base_rates, base_frequency)
        other = per_cycle(names, other_rates, other_frequency)
        rows.append([f'``{group}`` port', f'{len(names)}', f'{base:.2f}', f'{other:.2f}', f'{other / base:.3f}'])
    base_units, other_units = register_outputs(base_rates), register_outputs(other_rates)
    for unit in sorted(base_units, key=lambda key: -len(base_units[key])):
        names = [name for name in base_units[unit] if name in other_rates]
        base = per_cycle(names, base_rates, base_frequency)
        other = per_cycle(names, other_rates, other_frequency)
        if base:
            rows.append([f'``{unit}`` registers', f'{len(names):,}', f'{base:.1f}', f'{other:.1f}',
                         f'{other / base:.3f}'])
    base_outputs, other_outputs = cell_outputs(base_rates), cell_outputs(other_rates)
    base = per_cycle(base_outputs, base_rates, base_frequency)
    other = per_cycle(other_outputs, other_rates, other_frequency)
    rows.append(['every cell output', f'{len(base_outputs):,} / {len(other_outputs):,}', f'{base:.0f}', f'{other:.0f}',
                 f'{other / base:.3f}'])
    print()
    print(table(['Pins', 'Count', f'Toggles a cycle {args.names[0]}', f'Toggles a cycle {args.names[1]}', 'Ratio'],
                rows))


if __name__ == '__main__':
    main()
