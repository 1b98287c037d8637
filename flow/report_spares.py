"""Spare cell clusters of a final layout, checked against the block's mix.

usage: python3 flow/report_spares.py --def LAYOUT.def --mix flow/BLOCK/spares.mix
           --lef A.lef [--lef B.lef ...] --reach-max UM
           --area-min-percent P --area-max-percent P [--table FILE]

Spares are named spare_c<NN>_<kind>_<index>, the cluster's tie cell
spare_c<NN>_tie.  Cell area counts the placed cells without fill, taps and
macros, spares included, as flow/report_area_by_kind.py does.
"""
import argparse
import re
import sys

PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
SPARE = re.compile(r'spare_c(\d{2,})_(\w+)$')
ROTATED = ('E', 'W', 'FE', 'FW')


def read_mix(path):
    expected, problems = {}, []
    for number, line in enumerate(open(path), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
            problems.append('%s line %d is not "kind cell count"' % (path, number))
            continue
        kind, cell, count = words[0], words[1], int(words[2])
        if kind == 'tie':
            if count != 1:
                problems.append('%s gives %d tie cells, the names allow one' % (path, count))
            expected['tie'] = cell
        else:
            for index in range(count):
                expected['%s_%d' % (kind, index)] = cell
    if not expected:
        problems.append('%s lists no cells' % path)
    return expected, problems


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        block, name = None, None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ('MACRO', 'SITE'):
                block, name = words[0], words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                size = (float(words[1]), float(words[3]))
                (macros if block == 'MACRO' else sites)[name] = size
            elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
                block, name = None, None
    return macros, sites


def read_def(path):
    layout = {'units': None, 'section': False, 'declared': None, 'components': [], 'rows': [],
              'unparsed': [], 'ended': False}
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                layout['units'] = float(words[3])
            elif words[0] == 'ROW':
                layout['rows'].append(words)
            elif words[0] == 'COMPONENTS':
                inside = layout['section'] = True
                layout['declared'] = int(words[1]) if words[1].isdigit() else None
            continue
        if words[:2] == ['END', 'COMPONENTS']:
            layout['ended'] = True
            if statement:
                layout['unparsed'].append(' '.join(statement))
            break
        statement.extend(words)
        if words[-1] == ';':
            add_component(layout, statement)
            statement = []
    return layout


def add_component(layout, words):
    text = ' '.join(words)
    placement = PLACEMENT.search(text)
    if words[0] != '-' or len(words) < 4 or not placement:
        layout['unparsed'].append(text)
        return
    layout['components'].append((words[1].replace('\\', ''), words[2], int(placement.group(2)),
                                 int(placement.group(3)), placement.group(4)))


def category(name, master):
    leaf = name.split('.')[-1].split('/')[-1]
    if master.startswith(('fake', 'mte_')):
        return 'macro'
    if name.startswith('spare_'):
        return 'spare'
    if master.startswith(('FILLER', 'DECAP')):
        return 'fill'
    if leaf.startswith(('TAP', 'PHY')) or master.startswith('TAPCELL'):
        return 'tap'
    return 'logic'


def accepted(master, cell):
    return master == cell or (cell.endswith('_ASAP7_75t_L') and master == cell[:-len('_L')] + '_SL')


def check_cluster(members, expected):
    problems = []
    for key in sorted(expected):
        if key not in members:
            problems.append('no %s' % key)
        elif len(members[key]) > 1:
            problems.append('%s placed %d times' % (key, len(members[key])))
        elif not accepted(members[key][0][0], expected[key]):
            problems.append('%s is %s, not %s' % (key, members[key][0][0], expected[key]))
    for key in sorted(set(members) - set(expected)):
        problems.append('%s is not in the mix' % key)
    return problems


def main():
    parser = argparse.ArgumentParser(description='Check the spare cell clusters of a final layout.')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--mix', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--reach-max', type=float, required=True)
    parser.add_argument('--area-min-percent', type=float, required=True)
    parser.add_argument('--area-max-percent', type=float, required=True)
    parser.add_argument('--table', help='writes the complete clusters as a table for the documents')
    options = parser.parse_args()
    reasons = []

    # inputs
    try:
        expected, problems = read_mix(options.mix)
        macros, sites = read_lefs(options.lef)
        layout = read_def(options.layout)
    except (OSError, UnicodeDecodeError) as error:
        print('cannot read input: %s' % error)
        print('spares: failed (unreadable input)')
        return 1
    reasons += problems
    usable_mix = not problems
    if not layout['section']:
        reasons.append('no COMPONENTS section')
    elif not layout['ended']:
        reasons.append('COMPONENTS section has no end')
    elif layout['declared'] is None:
        reasons.append('COMPONENTS gives no count')
    elif layout['declared'] != len(layout['components']) + len(layout['unparsed']):
        reasons.append('COMPONENTS declares %d, the section holds %d'
                       % (layout['declared'], len(layout['components']) + len(layout['unparsed'])))
    for text in layout['unparsed'][:5]:
        print('component not read: %s' % text[:120])
    if layout['unparsed']:
        reasons.append('%d components not read' % len(layout['unparsed']))
    units = layout['units']
    if not units:
        reasons.append('no UNITS DISTANCE MICRONS in the DEF')

    # footprints
    missing = set()
    spares, logic = [], []
    cell_area = spare_area = 0.0
    for name, master, x, y, orient in layout['components']:
        kind = category(name, master)
        if kind in ('macro', 'fill', 'tap'):
            if kind != 'macro' and master not in macros:
                missing.add(master)
            continue
        if master not in macros:
            missing.add(master)
            continue
        width, height = macros[master]
        if orient in ROTATED:
            width, height = height, width
        area = width * height
        cell_area += area
        left, bottom = (x / units, y / units) if units else (0.0, 0.0)
        box = (left, bottom, left + width, bottom + height)
        if kind == 'spare':
            spare_area += area
            spares.append((name, master, box))
        else:
            logic.append((name, box))
    if missing:
        print('no LEF size for: %s' % ' '.join(sorted(missing)))
        reasons.append('%d cells without a LEF size' % len(missing))

    # clusters
    clusters, misnamed = {}, []
    for name, master, box in spares:
        match = SPARE.match(name)
        key = match and match.group(2)
        if not match or (key != 'tie' and not re.match(r'\w+_\d+$', key)):
            misnamed.append(name)
            continue
        clusters.setdefault(match.group(1), {}).setdefault(key, []).append((master, box))
    for name in misnamed[:5]:
        print('spare name out of convention: %s' % name)
    if misnamed:
        reasons.append('%d spare names out of convention' % len(misnamed))
    complete = {}
    for number in sorted(clusters, key=int) if usable_mix else []:
        problems = check_cluster(clusters[number], expected)
        if problems:
            print('cluster c%s incomplete: %s' % (number, '; '.join(problems)))
            continue
        boxes = [box for members in clusters[number].values() for master, box in members]
        complete[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    if not usable_mix:
        print('clusters: %d, not checked against the mix' % len(clusters))
        reasons.append('clusters not checked')
    else:
        print('clusters: %d, complete: %d' % (len(clusters), len(complete)))
    if usable_mix and len(complete) < len(clusters):
        reasons.append('%d incomplete clusters' % (len(clusters) - len(complete)))
    if not complete:
        reasons.append('no complete cluster')

    # area
    print('spare cells: %d, spare area: %.2f um2' % (len(spares), spare_area))
    if cell_area > 0:
        percent = 100.0 * spare_area / cell_area
        print('cell area: %.2f um2, spares %.2f percent of it (allowed %g to %g)'
              % (cell_area, percent, options.area_min_percent, options.area_max_percent))
        if not options.area_min_percent <= percent <= options.area_max_percent:
            reasons.append('spare area %.2f percent outside %g to %g'
                           % (percent, options.area_min_percent, options.area_max_percent))
    else:
        print('cell area: none')
        reasons.append('no placed cells')

    # reach
    # only complete clusters count; an incomplete one cannot be relied on for a fix
    if complete and logic and units:
        centres = list(complete.items())
        reach, farthest, nearest = -1.0, None, None
        for name, box in logic:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres)
            if distance > reach:
                reach, farthest, nearest = distance, (name, x, y), number
        print('reach: %.2f um (allowed %g), from %s at (%.2f, %.2f) to cluster c%s at (%.2f, %.2f)'
              % (reach, options.reach_max, farthest[0], farthest[1], farthest[2], nearest,
                 complete[nearest][0], complete[nearest][1]))
        if reach > options.reach_max:
            reasons.append('reach %.2f um over %g' % (reach, options.reach_max))
    else:
        print('reach: not measured')
        reasons.append('reach not measured' if complete else 'reach not measured, no complete cluster')
        if not logic:
            reasons.append('no logic cells')

    # cluster table, three clusters a line
    if options.table and complete:
        entries = ['c%s (%.3f, %.3f)' % (number, x, y)
                   for number, (x, y) in sorted(complete.items(), key=lambda item: int(item[0]))]
        width = max(len(entry) for entry in entries + ['Cluster, centre (µm)'])
        rule = ' '.join(['=' * width] * 3)
        with open(options.table, 'w') as table:
            table.write(rule + '\n' + ' '.join(['Cluster, centre (µm)'.ljust(width)] * 3).rstrip() + '\n' + rule + '\n')
            for start in range(0, len(entries), 3):
                table.write(' '.join(entry.ljust(width) for entry in entries[start:start + 3]).rstrip() + '\n')
            table.write(rule + '\n')

    if reasons:
        print('spares: failed (%s)' % '; '.join(dict.fromkeys(reasons)))
        return 1
    print('spares: passed')
    return 0


sys.exit(main())
