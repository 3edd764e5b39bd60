#!/usr/bin/env python3
"""Read-back of the hand-off views: abstracts, GDS labels, timing models and plain constraints."""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'views.tcl')

# GDS layer of each routing layer's pin labels in the kit
LABEL_LAYERS = {'M1': 19, 'M2': 20, 'M3': 30, 'M4': 40, 'M5': 50, 'M6': 60, 'M7': 70, 'M8': 80, 'M9': 90}
LABEL_DATATYPE = 2

# Sign-off's times are in ns, the views' in ps
PS = 1000.0


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def run_timer(args, name, environment):
    """Runs one task of views.tcl and returns its output lines."""
    full = dict(os.environ)
    full.update(environment)
    full['VIEWS_PLATFORM'] = args.platform
    log_path = os.path.join(args.work, name + '.log')
    with open(log_path, 'w') as log:
        try:
            finished = subprocess.run(args.timer.split() + [SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                      env=full, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun('%s: no end after %d s' % (name, args.timeout))
    with open(log_path) as log:
        lines = log.read().splitlines()
    if finished.returncode != 0:
        errors = [line for line in lines if 'ERROR' in line or line.startswith('Error')]
        raise Failed('%s: the timer exited %d (%s), see %s' % (
            name, finished.returncode, errors[-1] if errors else 'no message', log_path))
    return lines


def read_manifest(views):
    path = os.path.join(views, 'manifest.csv')
    if not os.path.isfile(path):
        raise CannotRun('%s is missing' % path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CannotRun('%s lists no views' % path)
    for row in rows:
        file_path = os.path.join(views, row['file'])
        if not os.path.isfile(file_path) or os.path.getsize(file_path) == 0:
            raise Failed('%s %s: %s is missing or empty' % (row['view'], row['level'], file_path))
    return rows


def select(rows, view, level):
    return [row for row in rows if row['view'] == view and row['level'] == level]


def check_abstract(args, views, rows, level):
    """The abstract and every timing model load, and their pins agree with each other and the GDS."""
    lef = os.path.join(views, select(rows, 'lef', level)[0]['file'])
    libraries = [(row['corner'], os.path.join(views, row['file'])) for row in select(rows, 'liberty', level)]
    lines = run_timer(args, 'load_%s' % level, {
        'VIEWS_TASK': 'load', 'VIEWS_CELL': level, 'VIEWS_LEF': lef,
        'VIEWS_LIBERTY': ' '.join('%s %s' % item for item in libraries)})

    shapes = collections.defaultdict(list)
    kinds = {}
    model_pins = collections.defaultdict(set)
    for line in lines:
        words = line.split()
        if words[:1] == ['lef_pin']:
            name, kind, layer = words[1:4]
            kinds[name] = kind
            shapes[name].append((layer, tuple(float(word) for word in words[4:8])))
        elif words[:1] == ['lib_pin']:
            model_pins[words[1]].add(words[2])
    signal = {name for name, kind in kinds.items() if kind not in ('POWER', 'GROUND')}
    supply = {name: kind for name, kind in kinds.items() if kind in ('POWER', 'GROUND')}
    if not signal:
        raise Failed('%s: no signal pins in %s' % (level, lef))
    if sorted(supply.values()) != ['GROUND', 'POWER']:
        raise Failed('%s: the abstract has supply pins %s, not one POWER and one GROUND' % (level, supply))
    signal_layers = {layer for name in signal for layer, box in shapes[name]}
    supply_layers = {layer for name in supply for layer, box in shapes[name]}
    if signal_layers & supply_layers:
        raise Failed('%s: supply pins share %s with signal pins' % (level, sorted(signal_layers & supply_layers)))
    for corner, path in libraries:
        if model_pins[corner] != signal:
            missing = sorted(signal - model_pins[corner])[:3]
            extra = sorted(model_pins[corner] - signal)[:3]
            raise Failed('%s %s: the model\'s pins differ from the abstract\'s (abstract only %s, model only %s)' % (
                level, corner, missing, extra))

    gds = os.path.join(views, select(rows, 'gds', level)[0]['file'])
    labels = read_labels(gds, level)
    if set(labels) != set(kinds):
        missing = sorted(set(kinds) - set(labels))[:3]
        extra = sorted(set(labels) - set(kinds))[:3]
        raise Failed('%s: the abstract\'s pins differ from the GDS labels (abstract only %s, GDS only %s)' % (
            level, missing, extra))
    misplaced = []
    for name, points in labels.items():
        for layer, x, y in points:
            if not any(LABEL_LAYERS.get(pin_layer) == layer and box[0] - 0.001 <= x <= box[2] + 0.001
                       and box[1] - 0.001 <= y <= box[3] + 0.001 for pin_layer, box in shapes[name]):
                misplaced.append(name)
    if misplaced:
        raise Failed('%s: %d GDS labels lie outside their abstract pin, such as %s' % (
            level, len(misplaced), misplaced[0]))
    print('%s: %d signal pins and %s in the abstract, on %s and %s, match %d GDS labels and %d models' % (
        level, len(signal), ' and '.join(sorted(supply)), ','.join(sorted(signal_layers)),
        ','.join(sorted(supply_layers)), sum(len(points) for points in labels.values()), len(libraries)))
    return '%s abstract %d pins' % (level, len(kinds))


def read_labels(path, cell_name):
    """{name: [(layer, x, y)]} of the text labels in the cell itself."""
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun('this Python has no klayout module; run with the Python that has it')
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise Failed('%s holds no cell %s' % (path, cell_name))
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            point = shape.text.trans.disp
            labels[shape.text.string].append((info.layer, point.x * layout.dbu, point.y * layout.dbu))
    return labels


FORBIDDEN = re.compile(r'^\s*(source|set|proc|if|foreach|namespace|package)\b|\[expr\b|\$::|at_mean_arrival|/opt/signoff')


def check_plain(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if FORBIDDEN.search(line):
                raise Failed('%s:%d is not plain SDC: %s' % (path, number, line.strip()[:80]))


def check_reading(lines, path):
    """No warning or error between the timer's markers around read_sdc."""
    if 'views: read' not in lines:
        raise Failed('%s: the timer did not finish reading it' % path)
    after = lines[lines.index('views: reading %s' % path):lines.index('views: read')]
    complaints = [line for line in after if re.search(r'WARNING|ERROR|Error|Warning', line)]
    if complaints:
        raise Failed('%s: %d warnings or errors while reading, the first: %s' % (
            path, len(complaints), complaints[0]))


def check_sdc(args, views, rows, level):
    """Each plain SDC sources nothing, and reads on the netlist without a warning or error."""
    netlist = os.path.join(views, select(rows, 'verilog', level)[0]['file'])
    libraries = []
    if level != args.tile:
        libraries = [os.path.join(views, row['file']) for row in select(rows, 'liberty', args.tile)
                     if row['corner'] == 'SS']
    results = []
    for row in select(rows, 'sdc', level):
        if row['corner']:
            continue
        path = os.path.join(views, row['file'])
        check_plain(path)
        lines = run_timer(args, 'sdc_%s_%s' % (level, row['modes']), {
            'VIEWS_TASK': 'sdc', 'VIEWS_CELL': level, 'VIEWS_NETLIST': netlist,
            'VIEWS_LIBERTY': ' '.join(libraries), 'VIEWS_SDC': path})
        check_reading(lines, path)
        results.append(row['modes'])
    print('%s: plain constraints of %s read without warnings' % (level, ', '.join(results)))
    return '%s sdc %d modes' % (level, len(results))


def port_declarations(netlist, cell):
    """[(direction, range, name)] of the module's ports."""
    declarations = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['module']:
                inside = words[1].split('(')[0] == cell
                continue
            if not inside:
                continue
            if words[:1] == ['endmodule'] or (words and words[0] not in ('input', 'output', 'inout') and declarations):
                break
            if words and words[0] in ('input', 'output', 'inout'):
                text = line.strip().rstrip(';')
                match = re.match(r'(input|output|inout)\s*(\[[^\]]+\])?\s*(\S+)$', text)
                if not match:
                    raise CannotRun('%s: unparsed port line %s' % (netlist, text))
                declarations.append((match.group(1), match.group(2) or '', match.group(3)))
    if not declarations:
        raise CannotRun('%s: no ports of %s' % (netlist, cell))
    return declarations


def signoff_figures(path):
    """Worst slack of each port and side in ps, and the start of each endpoint's worst path."""
    if not os.path.isfile(path):
        raise CannotRun('%s is missing' % path)
    slacks = {}
    starts = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip('\n').split('\t')
            if words[0] == 'slack' and len(words) >= 7:
                side, kind, slack, end, start = words[1], words[2], float(words[4]) * PS, words[5], words[6]
                starts[(end, side)] = start
                if kind.startswith('output'):
                    port = end
                elif '/' not in start and kind in ('setup', 'hold'):
                    port = start
                else:
                    continue
                key = (port, side)
                slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        raise CannotRun('%s has no port slacks' % path)
    return slacks, starts


def wrapper_constraints(model_sdc, out_path, wrapper):
    """The model's budgets on the wrapper, which has the same ports."""
    with open(model_sdc) as source:
        lines = source.read().splitlines()
    if any('-reference_pin' in line for line in lines):
        raise Failed('%s still counts budgets from a pin inside the partition' % model_sdc)
    with open(out_path, 'w') as out:
        for line in lines:
            out.write('current_design %s\n' % wrapper if line.startswith('current_design') else line + '\n')


def tolerance_of(args, group):
    for item in args.wider:
        pattern, value = item.rsplit('=', 1)
        if re.fullmatch(pattern, group):
            return float(value)
    return args.tolerance


def group_of(port):
    return re.sub(r'\[\d+\]$', '', port)


def port_slacks(lines, name):
    """{(port, side): slack in ps} from the timer's slack lines."""
    slacks = {}
    for line in lines:
        words = line.split()
        if words[:1] != ['slack'] or len(words) != 5:
            continue
        for side, text in (('max', words[3]), ('min', words[4])):
            try:
                value = float(text)
            except ValueError:
                raise Failed('%s: unparsed slack line %s' % (name, line))
            # Unconstrained pins read as a huge slack.
            if abs(value) < 1e6:
                slacks[(words[2], side)] = value
    if not slacks:
        raise CannotRun('%s listed no port slacks' % name)
    return slacks


def check_model(args, views, rows):
    """The top's model against sign-off's worst port slacks, by port group, at each corner."""
    netlist = os.path.join(views, select(rows, 'verilog', args.top)[0]['file'])
    wrapper = args.top + '_chip'
    wrapper_path = os.path.join(args.work, wrapper + '.v')
    declarations = port_declarations(netlist, args.top)
    with open(wrapper_path, 'w') as out:
        out.write('module %s (%s);\n' % (wrapper, ', '.join(name for _, _, name in declarations)))
        for direction, span, name in declarations:
            out.write('  %s %s %s;\n' % (direction, span, name))
        out.write('  %s u_model (%s);\nendmodule\n' % (
            args.top, ', '.join('.%s(%s)' % (name, name) for _, _, name in declarations)))

    summaries = []
    worst_difference = 0.0
    worst_flat = 0.0
    flat_compared = 0
    for corner in args.corners:
        models = [row for row in select(rows, 'liberty', args.top) if row['corner'] == corner]
        if not models:
            raise CannotRun('no %s model of %s in the manifest' % (corner, args.top))
        signoff, signoff_starts = signoff_figures(args.signoff_timing.format(mode=args.model_mode, corner=corner))
        budgets = [row for row in select(rows, 'sdc', args.top) if row['corner'] == corner and '_model_' in row['file']]
        if not budgets:
            raise CannotRun('no %s budgets of the %s model in the manifest' % (corner, args.top))
        constraints = os.path.join(args.work, '%s_%s.sdc' % (wrapper, corner))
        check_plain(os.path.join(views, budgets[0]['file']))
        wrapper_constraints(os.path.join(views, budgets[0]['file']), constraints, wrapper)
        lines = run_timer(args, 'model_%s' % corner, {
            'VIEWS_TASK': 'model', 'VIEWS_CORNER': corner, 'VIEWS_MODEL': os.path.join(views, models[0]['file']),
            'VIEWS_WRAPPER': wrapper_path, 'VIEWS_WRAPPER_CELL': wrapper, 'VIEWS_WRAPPER_INSTANCE': 'u_model',
            'VIEWS_WRAPPER_SDC': constraints})
        check_reading(lines, constraints)
        model = port_slacks(lines, '%s: the model session' % corner)

        # Sign-off keeps one path an endpoint, so an input whose worst path ends where another start is
        # worse has no figure of its own there. The flat top with the same parasitics and the corner's
        # plain constraints names each input's worst endpoint, for the groups that differ.
        tile_models = [row for row in select(rows, 'liberty', args.tile) if row['corner'] == corner]
        spefs = [row for row in select(rows, 'spef', args.top) if row['corner'] == corner]
        plain = [row for row in select(rows, 'sdc', args.top)
                 if row['corner'] == corner and row['modes'] == args.model_mode and '_model_' not in row['file']]
        if not tile_models or not spefs or not plain:
            raise CannotRun('no %s tile model, top SPEF or plain %s constraints in the manifest' % (corner, args.model_mode))
        sdc_path = os.path.join(views, plain[0]['file'])
        lines = run_timer(args, 'flat_%s' % corner, {
            'VIEWS_TASK': 'flat', 'VIEWS_CORNER': corner, 'VIEWS_CELL': args.top, 'VIEWS_NETLIST': netlist,
            'VIEWS_TILE_MODEL': os.path.join(views, tile_models[0]['file']),
            'VIEWS_SPEF': os.path.join(views, spefs[0]['file']), 'VIEWS_SDC': sdc_path})
        check_reading(lines, sdc_path)
        flat = port_slacks(lines, '%s: the flat session' % corner)
        flat_ends = {}
        for line in lines:
            words = line.split()
            if words[:1] == ['worst'] and len(words) == 4:
                flat_ends[(words[1], words[2])] = words[3]

        groups = collections.defaultdict(dict)
        for source, figures in (('model', model), ('signoff', signoff)):
            for (port, side), value in figures.items():
                key = (group_of(port), side)
                if value < groups[key].get(source, (float('inf'), ''))[0]:
                    groups[key][source] = (value, port)
        compared = 0
        for (group, side), pair in sorted(groups.items()):
            if len(pair) != 2 or (args.skip_ports and re.fullmatch(args.skip_ports, group)):
                continue
            (model_value, port), (signoff_value, _) = pair['model'], pair['signoff']
            difference = model_value - signoff_value
            compared += 1
            tolerance = tolerance_of(args, group)
            within = abs(difference) <= tolerance
            note = ''
            if not within and difference < 0:
                end = flat_ends.get((port, side))
                flat_value = flat.get((port, side))
                recorded = signoff_starts.get((end, side))
                if (end and flat_value is not None and abs(model_value - flat_value) <= tolerance
                        and recorded is not None and recorded != port):
                    within = True
                    note = '  flat %.1f at %s, whose sign-off path starts at %s' % (flat_value, end, recorded)
            print('%s %-12s %-5s model %8.1f sign-off %8.1f difference %+6.1f  tolerance %.0f%s%s' % (
                corner, group, 'setup' if side == 'max' else 'hold', model_value, signoff_value,
                difference, tolerance, note, '' if within else '  OVER'))
            if tolerance == args.tolerance and not note and abs(difference) > abs(worst_difference):
                worst_difference = difference
            if not within:
                summaries.append('%s %s %s off by %+.1f' % (corner, group, side, difference))

        # Every port group that the flat run reads, inputs and outputs, is held to it as well. The corner's
        # plain constraints hold each budget as the number that sign-off reads, so the flat run and
        # sign-off count from the same arrival in any timer; an input group that sign-off's records
        # name as no endpoint's worst start has the flat run alone.
        flat_groups = {}
        for (port, side), value in flat.items():
            key = (group_of(port), side)
            flat_groups[key] = min(value, flat_groups.get(key, value))
        for (group, side), pair in sorted(groups.items()):
            if 'model' not in pair or (group, side) not in flat_groups:
                continue
            if args.skip_ports and re.fullmatch(args.skip_ports, group):
                continue
            model_value, flat_value = pair['model'][0], flat_groups[(group, side)]
            difference = model_value - flat_value
            tolerance = tolerance_of(args, group)
            within = abs(difference) <= tolerance
            flat_compared += 1
            if tolerance == args.tolerance and abs(difference) > abs(worst_flat):
                worst_flat = difference
            print('%s %-12s %-5s model %8.1f flat %8.1f difference %+6.1f  tolerance %.0f%s%s' % (
                corner, group, 'setup' if side == 'max' else 'hold', model_value, flat_value, difference,
                tolerance, '' if 'signoff' in pair else '  (no sign-off record)', '' if within else '  OVER'))
            if not within:
                summaries.append('%s %s %s off the flat run by %+.1f' % (corner, group, side, difference))
        output_groups = {group_of(line.split()[2]) for line in lines if line.startswith('slack output ')}
        if not any(group in output_groups for (group, _) in flat_groups):
            raise CannotRun('%s: the flat run read no output group' % corner)
        if compared == 0:
            raise CannotRun('%s: no port group has figures from both the model and sign-off' % corner)
    if summaries:
        raise Failed('%s model: %s' % (args.top, '; '.join(summaries)))
    return ('%s model at %s, worst port group %+.1f ps from sign-off and %+.1f ps from the flat run (tolerance %.0f ps%s), '
            '%d groups held to the flat run, outputs among them') % (
        args.top, ' and '.join(args.corners), worst_difference, worst_flat, args.tolerance,
        ''.join(', ' + item for item in args.wider), flat_compared)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True, help='hand-off folder with manifest.csv')
    parser.add_argument('--timer', required=True, help='timing command that runs a Tcl script')
    parser.add_argument('--platform', required=True, help='the kit\'s platform folder')
    parser.add_argument('--tile', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--signoff-timing', required=True, help='sign-off facts of the top, with {mode} and {corner}')
    parser.add_argument('--model-mode', default='func')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--skip-ports', default='', help='port groups left out of the comparison, as a regular expression')
    parser.add_argument('--tolerance', type=float, required=True, help='largest model to sign-off difference in ps')
    parser.add_argument('--wider', nargs='*', default=[], metavar='GROUPS=PS',
                        help='port groups, as a regular expression, with a tolerance of their own')
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    results = []
    try:
        rows = read_manifest(args.views)
        for level in (args.tile, args.top):
            results.append(check_abstract(args, args.views, rows, level))
        for level in (args.tile, args.top):
            results.append(check_sdc(args, args.views, rows, level))
        results.append(check_model(args, args.views, rows))
    except CannotRun as error:
        print('CHECK views FAIL cannot run: %s' % error)
        return 1
    except Failed as error:
        print('CHECK views FAIL %s' % error)
        return 1
    print('CHECK views PASS %s' % '; '.join(results))
    return 0


if __name__ == '__main__':
    sys.exit(main())
