#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CLASSES = [
    ('tree_root', 'clock tree to the root gates'),
    ('tree_below', 'clock tree below the root gates'),
    ('flop_clock', 'flop clock pins'),
    ('flop_data', 'flop data'),
    ('hold_mux', 'enable multiplexers'),
    ('data_logic', 'data logic'),
    ('repair_buffer', 'repair and hold buffers'),
    ('port_buffer', 'port buffers'),
]
TABLE_CLASSES = {'tree_root', 'tree_below', 'flop', 'hold_mux', 'data_logic', 'repair_buffer', 'port_buffer'}
COLUMNS = ['instance', 'cell', 'class', 'unit', 'clock_source', 'internal_w', 'switching_w', 'leakage_w',
           'total_w', 'clock_only_internal_w', 'clock_only_switching_w']
SUM_TOLERANCE = 0.001
MW = 1e3


def fail(message):
    print(f'power classes: {message}')
    print('POWER CLASSES FAIL')
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f'{where} cannot be parsed: {text}')


def read_cells(path):
    totals = {}
    cells = []
    try:
        source = open(path)
    except OSError:
        fail(f'no cell table {path}')
    with source:
        for index, line in enumerate(source, 1):
            line = line.rstrip('\n')
            where = f'{path} line {index}'
            total = re.fullmatch(r'# (\w+) (\S+)', line)
            if total:
                totals[total.group(1)] = number(total.group(2), where)
                continue
            fields = line.split('\t')
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                fail(f'{where} cannot be parsed: {line}')
            cell = dict(zip(COLUMNS, fields))
            if cell['class'] not in TABLE_CLASSES:
                fail(f'{where} has an unknown class: {cell["class"]}')
            for key in COLUMNS[5:9]:
                cell[key] = number(cell[key], where)
            if cell['class'] == 'flop':
                for key in COLUMNS[9:]:
                    cell[key] = number(cell[key], where)
            cells.append(cell)
    for key in ('standard_cell_w', 'clock_network_w', 'macro_w'):
        if key not in totals:
            fail(f'{path} gives no {key}')
    if not cells:
        fail(f'{path} lists no cells')
    return totals, cells


# Flop power is split in two: the internal power with every pin but the clock held still, and the rest.
def split_flops(cells):
    for cell in cells:
        if cell['class'] == 'flop':
            clock_w = cell['clock_only_internal_w'] + cell['clock_only_switching_w']
            cell['parts'] = [('flop_clock', clock_w), ('flop_data', cell['total_w'] - clock_w)]
        else:
            cell['parts'] = [(cell['class'], cell['total_w'])]


# Bit and entry indices and the synthesis cell suffix are taken off a flop name.
def register_group(name):
    name = re.sub(r'\$_\w+$', '', name)
    return re.sub(r'\[\d+\]', '', name)


def classes_table(totals, cells, lines):
    count = defaultdict(int)
    power = defaultdict(float)
    for cell in cells:
        for key, watts in cell['parts']:
            count[key] += 1
            power[key] += watts
    standard_w = totals['standard_cell_w']
    lines.append(f'{"class":<34} {"cells":>7} {"mW":>10} {"share":>7}')
    for key, title in CLASSES:
        lines.append(f'{title:<34} {count[key]:>7} {MW * power[key]:>10.3f} {100 * power[key] / standard_w:>6.1f}%')
    summed = sum(power.values())
    difference = summed - standard_w
    lines.append(f'{"sum of classes":<34} {len(cells):>7} {MW * summed:>10.3f}')
    lines.append(f'{"standard cells, report_power":<34} {"":>7} {MW * standard_w:>10.3f}')
    lines.append(f'{"difference":<34} {"":>7} {MW * difference:>10.4f} {100 * difference / standard_w:>6.3f}%')
    lines.append(f'clock network group of report_power: {MW * totals["clock_network_w"]:.3f} mW, '
                 f'clock tree classes: {MW * (power["tree_root"] + power["tree_below"]):.3f} mW')
    if abs(difference) > SUM_TOLERANCE * standard_w:
        print('\n'.join(lines))
        fail(f'the classes add up to {MW * summed:.3f} mW, not the {MW * standard_w:.3f} mW of standard cells')
    return summed


def units_table(totals, cells, lines):
    count = defaultdict(int)
    power = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        count[cell['unit']] += 1
        for key, watts in cell['parts']:
            power[cell['unit']][key] += watts
    groups = [('clock tree', ('tree_root', 'tree_below')), ('flops', ('flop_clock', 'flop_data')),
              ('logic', ('hold_mux', 'data_logic')), ('buffers', ('repair_buffer', 'port_buffer'))]
    header = f'{"unit":<16} {"cells":>7} {"mW":>9}' + ''.join(f' {title:>11}' for title, _ in groups)
    lines.append(header)
    units = sorted(power, key=lambda unit: (unit == 'top level', unit))
    summed = 0.0
    for unit in units:
        unit_w = sum(power[unit].values())
        summed += unit_w
        row = f'{unit:<16} {count[unit]:>7} {MW * unit_w:>9.3f}'
        for _, keys in groups:
            row += f' {MW * sum(power[unit][key] for key in keys):>11.3f}'
        lines.append(row)
    lines.append(f'{"sum of units":<16} {len(cells):>7} {MW * summed:>9.3f}')
    difference = summed - totals['standard_cell_w']
    if abs(difference) > SUM_TOLERANCE * totals['standard_cell_w']:
        print('\n'.join(lines))
        fail(f'the units add up to {MW * summed:.3f} mW, not the standard-cell total')
    lines.append('The four groups are the classes above taken in pairs (clock tree both parts, flop clock pins '
                 'and data, enable multiplexers and data logic, repair and port buffers).')


def flop_tables(cells, lines, top):
    flops = [cell for cell in cells if cell['class'] == 'flop']
    for title, key in (('register group', lambda cell: register_group(cell['instance'])),
                       ('clock source', lambda cell: cell['clock_source'])):
        count = defaultdict(int)
        power = defaultdict(float)
        clock = defaultdict(float)
        for cell in flops:
            name = key(cell)
            count[name] += 1
            power[name] += cell['total_w']
            clock[name] += cell['parts'][0][1]
        names = sorted(power, key=lambda name: -power[name])
        if title == 'register group':
            lines.append(f'Flops by register group, the {top} highest of {len(names)} groups')
            names = names[:top]
        else:
            lines.append('Flops by clock source (the gate, mux or port that clocks them)')
            names = sorted(power)
        lines.append(f'{title:<40} {"flops":>6} {"mW":>9} {"clock mW":>9} {"data mW":>9}')
        for name in names:
            lines.append(f'{name:<40} {count[name]:>6} {MW * power[name]:>9.3f} {MW * clock[name]:>9.3f} '
                         f'{MW * (power[name] - clock[name]):>9.3f}')
        if title == 'clock source':
            lines.append(f'{"all flops":<40} {len(flops):>6} {MW * sum(power.values()):>9.3f} '
                         f'{MW * sum(clock.values()):>9.3f} {MW * (sum(power.values()) - sum(clock.values())):>9.3f}')
        lines.append('')


def read_sram_pins(path):
    ports = {}
    try:
        source = open(path)
    except OSError:
        fail(f'no SRAM pin table {path}')
    with source:
        for index, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if fields == ['instance', 'cell', 'pin', 'net', 'domain']:
                continue
            if len(fields) != 5 or not re.fullmatch(r'[AB]_(CLK|MEN|WEN|REN|BIST_EN)', fields[2]):
                fail(f'{path} line {index} cannot be parsed: {line.rstrip()}')
            instance, cell, pin, net, domain = fields
            port = ports.setdefault((instance, pin[0]), {'cell': cell, 'pins': {}, 'domain': None})
            port['pins'][pin[2:]] = net.replace('\\', '')
            if pin.endswith('_CLK'):
                port['domain'] = domain
    if len(ports) < 8:
        fail(f'{path} names {len(ports)} SRAM ports, fewer than the eight macros have')
    for (instance, side), port in ports.items():
        missing = {'CLK', 'MEN', 'WEN', 'REN', 'BIST_EN'} - set(port['pins'])
        if missing or port['domain'] not in ('rx_clk', 'tx_clk'):
            fail(f'{instance} port {side} has no {" ".join(sorted(missing)) or "link clock"}')
    return ports


# The enables are sampled as they stand before each rising edge, which is what the macro registers.
def count_enables(vcd, ports):
    wanted = {'rx_clk', 'tx_clk'}
    for port in ports.values():
        wanted.update(port['pins'].values())
    codes = {}
    try:
        source = open(vcd)
    except OSError:
        fail(f'no activity {vcd}')
    with source:
        scope = []
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var' and scope == ['power_top', 'tb', 'dut'] and words[2] == '1':
                name = words[4].lstrip('\\')
                if name in wanted:
                    codes[name] = words[3]
            elif words[0] == '$enddefinitions':
                break
        else:
            fail(f'{vcd} has no end of definitions')
        missing = sorted(wanted - set(codes))
        if missing:
            fail(f'{vcd} holds no {", ".join(missing[:4])}{" and more" if len(missing) > 4 else ""}')

        watched = set(codes.values())
        value = {code: None for code in watched}
        rising = defaultdict(int)
        counts = {key: defaultdict(int) for key in ports}
        edge_readers = defaultdict(list)
        for key, port in ports.items():
            edge_readers[codes[port['pins']['CLK']]].append((key, 'macro'))
            edge_readers[codes[port['domain']]].append((key, 'domain'))
        pending = []

        def settle():
            for code, new in pending:
                if value[code] == '0' and new == '1':
                    rising[code] += 1
                    for key, edge in edge_readers.get(code, ()):
                        sample(key, edge)
            for code, new in pending:
                value[code] = new
            pending.clear()

        def sample(key, edge):
            pins = {pin: value[codes[net]] for pin, net in ports[key]['pins'].items() if pin != 'CLK'}
            if any(level not in ('0', '1') for level in pins.values()):
                fail(f'{key[0]} port {key[1]} enables are unknown at a clock edge in {vcd}')
            tally = counts[key]
            if pins['BIST_EN'] == '1':
                tally[f'{edge}_bist'] += 1
                return
            if pins['MEN'] == '1':
                tally[f'{edge}_enabled'] += 1
                if pins['WEN'] == '1':
                    tally[f'{edge}_writes'] += 1
                    if pins['REN'] == '1':
                        tally[f'{edge}_write_through'] += 1
                elif pins['REN'] == '1':
                    tally[f'{edge}_reads'] += 1

        for line in source:
            head = line[:1]
            if head == '#':
                settle()
            elif head in '01xzXZ':
                code = line[1:].strip()
                if code in watched:
                    pending.append((code, head.lower()))
            elif head in 'bB':
                bits, code = line[1:].split()
                if code in watched:
                    pending.append((code, bits[-1].lower()))
        settle()
    for key, port in ports.items():
        counts[key]['edges'] = rising[codes[port['pins']['CLK']]]
    return {name: rising[codes[name]] for name in ('rx_clk', 'tx_clk')}, counts


def sram_table(run, vcd, ports, lines):
    cycles, counts = count_enables(vcd, ports)
    lines.append(f'SRAM enables, {run} window ({cycles["rx_clk"]} rx_clk and {cycles["tx_clk"]} tx_clk '
                 f'rising edges in {vcd})')
    lines.append(f'{"macro port":<30} {"clock":<7} {"edges":>6} {"enabled":>8} {"writes":>7} {"reads":>6} '
                 f'{"at port clock":>13} {"BIST":>5}')
    for key in sorted(ports):
        tally = counts[key]
        name = f'{key[0].removesuffix(".u_mem")} {key[1]}'
        lines.append(f'{name:<30} {ports[key]["domain"]:<7} {tally["edges"]:>6} {tally["macro_enabled"]:>8} '
                     f'{tally["macro_writes"]:>7} {tally["macro_reads"]:>6} {tally["domain_enabled"]:>13} '
                     f'{tally["macro_bist"] + tally["domain_bist"]:>5}')
    through = sum(tally['macro_write_through'] for tally in counts.values())
    lines.append(f'Edges are rising edges at the macro clock pin. Enabled counts edges with MEN high, writes '
                 f'those with WEN high as well ({through} of them also with REN high, a write-through), reads '
                 f'those with REN high and WEN low. The port clock column counts MEN high at the rising '
                 f'edges of the link clock port of that domain.')
    lines.append('')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--classes', required=True)
    parser.add_argument('--workload', required=True)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--inputs', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', type=int, default=30)
    args = parser.parse_args()

    lines = []
    try:
        with open(args.inputs) as source:
            lines.extend(source.read().splitlines())
    except OSError:
        fail(f'no input list {args.inputs}')
    lines.append('')

    totals, cells = read_cells(f'{args.classes}/cells.tsv')
    ports = read_sram_pins(f'{args.classes}/sram_pins.tsv')
    split_flops(cells)

    lines.append('Standard-cell power at full load by class (workload run, typical corner)')
    classes_table(totals, cells, lines)
    lines.append('Flop clock pins is the flops\' internal power in a second report_power in which every flop pin '
                 'but the clock carries no transitions at its own measured duty, while the clock pins keep the '
                 'workload activity. Flop data is the rest of the flops\' power, leakage included.')
    lines.append('')
    lines.append('Standard-cell power at full load by unit (mW)')
    units_table(totals, cells, lines)
    lines.append('')
    flop_tables(cells, lines, args.top)
    sram_table('workload', args.workload, ports, lines)
    sram_table('idle', args.idle, ports, lines)

    with open(args.out, 'w') as target:
        target.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print('POWER CLASSES PASS')


if __name__ == '__main__':
    main()
