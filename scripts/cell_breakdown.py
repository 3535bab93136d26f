#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

# FLOW STAGES
# A stage's DEF holds every cell added up to the end of that stage.
STAGES = ['synthesis', 'floorplan', 'global-placement', 'placement-repair', 'clock-tree',
          'global-route', 'detailed-route', 'fill', 'timing-eco']
ANY = set(STAGES)

# CLASSES
# Rows of the table in print order, under their group.
GROUPS = [
    ('Logic from synthesis', ['scan flops', 'flops', 'other logic']),
    ('Clocking', ['clock gates', 'clock controllers and test clock mux', 'clock-tree buffers and inverters',
                  'always-on branch buffers', 'SRAM clock lead taps']),
    ('Hold buffers', ['hold, after the tree', 'hold, at global route', 'hold, timing ECO']),
    ('Setup and slew repair', ['buffers, fanout trees', 'buffers, timing-driven placement',
                               'buffers, repair_design at placement',
                               'buffers, after the tree', 'buffers, at global route',
                               'buffers, timing ECO', 'gates rebuilt, after the tree',
                               'gates rebuilt, at global route']),
    ('Other', ['port buffers', 'tie cells', 'antenna diodes', 'tap cells', 'macros']),
    ('ECO 1', ['ECO 1 flops', 'ECO 1 gates and copied clock leaves', 'buffers, ECO 1', 'hold, ECO 1']),
]
CLASSES = [row for _, rows in GROUPS for row in rows]
LEFT_OUT = 'fill'


def name_is(pattern):
    return lambda cell: re.fullmatch(pattern, cell.name) is not None


def master_is(pattern):
    return lambda cell: re.fullmatch(pattern, cell.master) is not None


def lef_class_is(lef_class):
    return lambda cell: cell.lef_class == lef_class


# RULES
# The first rule whose test takes the cell decides, and the stages in which the cell may have
# been added choose the class. A cell whose possible stages lead to two classes is not decided.
def make_rules(clock_logic):
    def controller(cell):
        return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in clock_logic)

    return [
        ('fill', lef_class_is('CORE SPACER'), {stage: LEFT_OUT for stage in ANY}),
        ('macro', lef_class_is('BLOCK'), {stage: 'macros' for stage in ANY}),
        ('tie', master_is(r'sg13g2_tie(hi|lo)'), {stage: 'tie cells' for stage in ANY}),
        ('antenna diode', lef_class_is('CORE ANTENNACELL'),
         {'global-route': 'antenna diodes', 'detailed-route': 'antenna diodes', 'timing-eco': 'antenna diodes',
          'eco': 'antenna diodes'}),
        ('tap', lef_class_is('CORE WELLTAP'), {'floorplan': 'tap cells'}),
        ('clock controller', controller, {'synthesis': 'clock controllers and test clock mux'}),
        ('clock gate', master_is(r'sg13g2_s?lgcp_\d+'), {'synthesis': 'clock gates'}),
        ('scan flop', master_is(r'sg13g2_sdf\w+'),
         {'synthesis': 'scan flops', 'floorplan': 'scan flops', 'eco': 'ECO 1 flops'}),
        ('ECO 1 cell', name_is(r'eco1_\w+'), {'eco': 'ECO 1 gates and copied clock leaves'}),
        ('flop', master_is(r'sg13g2_(df\w+|dl[hl]\w*)'), {'synthesis': 'flops'}),
        ('synthesis cell', lambda cell: re.fullmatch(r'_\d+_', cell.name) is not None or '.' in cell.name,
         {'synthesis': 'other logic'}),
        ('clock-tree cell', name_is(r'(clkbuf|clkload)_\w+'), {'clock-tree': 'clock-tree buffers and inverters'}),
        ('always-on buffer', name_is(r'\w+_always_on_buffer'), {'clock-tree': 'always-on branch buffers'}),
        ('SRAM clock tap', name_is(r'\w+_[AB]_lead'), {'clock-tree': 'SRAM clock lead taps'}),
        ('hold buffer', name_is(r'hold\d+'),
         {'clock-tree': 'hold, after the tree', 'global-route': 'hold, at global route',
          'timing-eco': 'hold, timing ECO', 'eco': 'hold, ECO 1'}),
        ('port buffer', name_is(r'(input|output)\d+'), {'global-placement': 'port buffers'}),
        ('own port buffer', name_is(r'\w+_port\d*'), {'clock-tree': 'port buffers'}),
        ('fanout tree', name_is(r'fanout_tree\d+'), {'placement-repair': 'buffers, fanout trees'}),
        ('rebuffer', name_is(r'(rebuffer|split)\d+'),
         {'global-placement': 'buffers, timing-driven placement', 'clock-tree': 'buffers, after the tree',
          'global-route': 'buffers, at global route', 'timing-eco': 'buffers, timing ECO', 'eco': 'buffers, ECO 1'}),
        ('design repair buffer', name_is(r'(fanout|load_slew|max_cap|max_length|wire)\d+'),
         {'global-placement': 'buffers, timing-driven placement',
          'placement-repair': 'buffers, repair_design at placement', 'global-route': 'buffers, at global route',
          'timing-eco': 'buffers, timing ECO', 'eco': 'buffers, ECO 1'}),
        ('rebuilt gate', name_is(r'(remap|clone)\d+'),
         {'clock-tree': 'gates rebuilt, after the tree', 'global-route': 'gates rebuilt, at global route'}),
    ]


# FANOUT FLOOR
# Liberty allows a fanout of 8, so a net with N loads needs at least ceil((N - 8) / 7) buffers. The
# floorplan's nets give the floor that repair cannot go below; clock nets are the tree's.
FANOUT_LIMIT = 8
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK'}


def fanout_floor(path, problems):
    with open(path) as def_file:
        text = def_file.read()
    found = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.S | re.M)
    if not found:
        problems.append(f'{path}: no NETS section')
        return []
    statements = [statement for statement in found.group(2).split(';') if statement.strip()]
    if len(statements) != int(found.group(1)):
        problems.append(f'{path}: {len(statements)} nets read, {found.group(1)} declared')
    floors = []
    for statement in statements:
        named = re.match(r'\s*- (\S+)', statement)
        if not named:
            problems.append(f'{path}: net statement not read: {statement.strip()[:60]}')
            continue
        pins = re.findall(r'\( (\S+) (\S+) \)', statement)
        loads = len(pins) - 1
        if loads > FANOUT_LIMIT and not any(pin in CLOCK_PINS for _, pin in pins):
            floors.append((-(-(loads - FANOUT_LIMIT) // (FANOUT_LIMIT - 1)), loads, named.group(1).replace('\\', '')))
    return sorted(floors, reverse=True)


class Cell:
    def __init__(self, name, master, lef_class, area):
        self.name = name
        self.master = master
        self.lef_class = lef_class
        self.area = area


# LEF VIEWS
def read_lef(paths):
    views = {}
    for path in paths:
        macro = None
        nested = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    views[macro] = [None, None]
                elif macro is None:
                    continue
                elif words[0] in ('PIN', 'OBS') and nested is None:
                    nested = words[1] if words[0] == 'PIN' else 'OBS'
                elif words[0] == 'END' and len(words) > 1 and words[1] == nested:
                    nested = None
                elif words[0] == 'END' and nested == 'OBS' and len(words) == 1:
                    nested = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
                elif nested is None and words[0] == 'CLASS':
                    views[macro][0] = ' '.join(word for word in words[1:] if word != ';')
                elif nested is None and words[0] == 'SIZE':
                    views[macro][1] = float(words[1]) * float(words[3])
    return views


# DEF COMPONENTS
# Every statement of the section must be read in full, or the line is reported.
PLACEMENT = {'PLACED', 'FIXED', 'COVER'}
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
SOURCES = {'NETLIST', 'DIST', 'USER', 'TIMING'}


def parse_statement(words):
    if len(words) < 3 or words[0] != '-' or words[-1] != ';':
        return None
    name, master = words[1], words[2]
    rest = words[3:-1]
    index = 0
    while index < len(rest):
        if rest[index] != '+' or index + 1 >= len(rest):
            return None
        keyword = rest[index + 1]
        index += 2
        if keyword == 'SOURCE' and index < len(rest) and rest[index] in SOURCES:
            index += 1
        elif keyword in PLACEMENT:
            point = rest[index:index + 5]
            if (len(point) < 5 or point[0] != '(' or point[3] != ')' or point[4] not in ORIENTATIONS
                    or not re.fullmatch(r'-?\d+', point[1]) or not re.fullmatch(r'-?\d+', point[2])):
                return None
            index += 5
        elif keyword == 'UNPLACED':
            pass
        elif keyword in ('WEIGHT', 'REGION', 'EEQMASTER') and index < len(rest):
            index += 1
        elif keyword == 'HALO':
            if index < len(rest) and rest[index] == 'SOFT':
                index += 1
            if len(rest[index:index + 4]) < 4 or not all(re.fullmatch(r'\d+', word) for word in rest[index:index + 4]):
                return None
            index += 4
        else:
            return None
    return name, master


def read_components(path, problems):
    components = {}
    declared = None
    inside = False
    statement = []
    first_line = 0
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not inside:
                if words[:1] == ['COMPONENTS']:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
                        problems.append(f'{path}:{number}: unparsed line: {line.strip()}')
                        return components
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                if statement:
                    problems.append(f'{path}:{first_line}: unparsed line: {" ".join(statement)}')
                break
            if not words:
                continue
            if not statement:
                first_line = number
            statement.extend(words)
            if statement[-1] != ';':
                continue
            parsed = parse_statement(statement)
            if parsed is None:
                problems.append(f'{path}:{first_line}: unparsed line: {" ".join(statement)}')
            elif parsed[0] in components:
                problems.append(f'{path}:{first_line}: component {parsed[0]} appears twice')
            else:
                components[parsed[0]] = parsed[1]
            statement = []
        else:
            if inside:
                problems.append(f'{path}: COMPONENTS section has no end')
    if declared is None:
        problems.append(f'{path}: no COMPONENTS section')
    elif declared != len(components):
        problems.append(f'{path}: COMPONENTS declares {declared}, {len(components)} read')
    return components


# STAGE SPANS
# A cell present in a stage's DEF and in every later DEF given was added in the stages since
# the previous DEF given. With no DEF for a stage, its span joins the next one.
def stage_spans(stage_defs):
    spans = []
    start = 0
    for stage, _, _ in stage_defs:
        end = STAGES.index(stage) + 1
        spans.append(set(STAGES[start:end]))
        start = end
    return spans


def added_in(name, stage_defs, spans):
    first = len(stage_defs) - 1
    while first > 0 and name in stage_defs[first - 1][2]:
        first -= 1
    return spans[first]


def classify(cell, span, rules):
    for label, test, stages in rules:
        if not test(cell):
            continue
        classes = {stages[stage] for stage in span if stage in stages}
        if len(classes) == 1:
            return classes.pop(), None
        if not classes:
            return None, f'{cell.name} ({cell.master}) is a {label}, which is not added in {", ".join(sorted(span, key=STAGES.index))}'
        return None, f'{cell.name} ({cell.master}) is a {label} whose stage the DEFs given cannot tell: ' + \
            ' or '.join(sorted(classes))
    return None, f'{cell.name} ({cell.master}) is taken by no class'


# REPORT
def print_table(counts, areas, left_out, final_path, read_total):
    width = 44
    print(f'{"Class":<{width}} {"Cells":>8} {"Area (um2)":>14}')
    print('-' * (width + 24))
    for group, rows in GROUPS:
        print(f'{group:<{width}} {sum(counts[row] for row in rows):>8,} {sum(areas[row] for row in rows):>14,.1f}')
        for row in rows:
            print(f'  {row:<{width - 2}} {counts[row]:>8,} {areas[row]:>14,.1f}')
    total = sum(counts[row] for row in CLASSES)
    total_area = sum(areas[row] for row in CLASSES)
    print('-' * (width + 24))
    print(f'{"Total":<{width}} {total:>8,} {total_area:>14,.1f}')
    print(f'{"Standard cells (total less macros)":<{width}} {total - counts["macros"]:>8,} '
          f'{total_area - areas["macros"]:>14,.1f}')
    print()
    masters = ', '.join(f'{master} {count:,}' for master, count in sorted(left_out.items()))
    left = sum(left_out.values())
    print(f'Left out, LEF class CORE SPACER: {left:,} ({masters or "none"})')
    missing = read_total - total - left
    if missing:
        print(f'{final_path}: {read_total:,} components read, {total:,} counted, {left:,} left out, '
              f'{missing:,} in no class')
    else:
        print(f'{final_path}: {read_total:,} components less {left:,} left out = {total:,} counted')
    return missing


def main():
    parser = argparse.ArgumentParser(description='Cells of a layout by purpose and by the stage that added them.')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--final', required=True, help='DEF of the finished layout')
    parser.add_argument('--stage', action='append', default=[], metavar='STAGE=DEF',
                        help=f'DEF written at the end of a stage, one of: {", ".join(STAGES[1:-1])}')
    parser.add_argument('--clock-logic', nargs='*', default=[], metavar='PATTERN',
                        help='instance patterns of the clock controllers and test clock muxes')
    parser.add_argument('--eco', action='store_true',
                        help='the final layout is an ECO on the timing ECO\'s layout, which --stage timing-eco gives')
    args = parser.parse_args()
    # An ECO adds a stage of its own after the timing ECO.
    if args.eco:
        STAGES.append('eco')
        ANY.add('eco')

    problems = []
    try:
        views = read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f'cell breakdown: FAIL, LEF not read: {error}')
        return 1

    given = []
    for entry in args.stage:
        stage, _, path = entry.partition('=')
        if stage not in STAGES[1:-1] or not path:
            parser.error(f'--stage {entry}: expected STAGE=DEF with STAGE one of {", ".join(STAGES[1:-1])}')
        given.append((stage, path))
    given.sort(key=lambda entry: STAGES.index(entry[0]))
    given.append((STAGES[-1], args.final))
    if len({stage for stage, _ in given}) != len(given):
        parser.error('a stage is given twice')

    try:
        stage_defs = [(stage, path, read_components(path, problems)) for stage, path in given]
    except OSError as error:
        print(f'cell breakdown: FAIL, {error}')
        return 1
    spans = stage_spans(stage_defs)
    final = stage_defs[-1][2]

    rules = make_rules(args.clock_logic)
    counts = collections.Counter()
    areas = collections.Counter()
    left_out = collections.Counter()
    for name, master in final.items():
        if master not in views or views[master][1] is None:
            problems.append(f'{name}: master {master} has no LEF view with a size')
            continue
        cell = Cell(name, master, views[master][0], views[master][1])
        found, problem = classify(cell, added_in(name, stage_defs, spans), rules)
        if problem:
            problems.append(problem)
        elif found == LEFT_OUT:
            left_out[master] += 1
        else:
            counts[found] += 1
            areas[found] += cell.area

    print('Each cell was added in the span of the first DEF that holds it, and its name picks the stage within that span.')
    for (stage, path, _), span in zip(stage_defs, spans):
        print(f'  {path}: {", ".join(STAGES[STAGES.index(min(span, key=STAGES.index)):STAGES.index(stage) + 1])}')
    print()
    missing = print_table(counts, areas, left_out, args.final, len(final))
    if missing and not problems:
        problems.append(f'{missing:,} components in no class and with no reason given')

    floorplan = dict(given).get('floorplan')
    if floorplan:
        floors = fanout_floor(floorplan, problems)
        widest = ', '.join(f'{name} {loads:,} loads' for _, loads, name in floors[:3])
        print()
        print(f'Fanout limit {FANOUT_LIMIT}: {len(floors):,} signal nets of the floorplan have more loads and need at least '
              f'{sum(floor for floor, _, _ in floors):,} buffers ({widest})')

    if problems:
        print()
        for problem in problems[:40]:
            print(f'cell breakdown: {problem}')
        if len(problems) > 40:
            print(f'cell breakdown: and {len(problems) - 40} more')
        print(f'cell breakdown: FAIL, {len(problems)} problems')
        return 1
    print('cell breakdown: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
