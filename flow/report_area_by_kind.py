"""Cell count and area of a final layout by the kind of cell, read from its DEF.

usage: python3 flow/report_area_by_kind.py LAYOUT.def KIT_DIR

Cell sizes come from the kit's LEFs (KIT_DIR/lef/*.lef) and the partition's
abstract (KIT_DIR/../*/views/*.lef).  Kinds follow the instance names that
the flow gives: hold* (hold repair and the top's input padding), rebuffer*
and split* (timing repair), load_slew* (slew and capacitance repair), clkbuf*,
clkrepeat* and clkload* (clock tree), input*, output* and port* (port
buffers), TAP* and PHY* (taps), fill, macros, and the rest as the netlist's
own cells.  The total without fill, taps and macros is the placed cell area.
"""
import collections
import glob
import re
import sys


def cell_sizes(kit):
    size = {}
    for lef in glob.glob(kit + '/lef/*.lef') + glob.glob(kit + '/../*/views/*.lef'):
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and words and words[0] == 'SIZE':
                size[macro] = float(words[1]) * float(words[3])
    return size


def kind(name, master):
    leaf = name.split('.')[-1].replace('\\', '')
    if master.startswith(('fake', 'mte_')):
        return 'macro'
    if master.startswith(('FILLER', 'DECAP')):
        return 'fill'
    if leaf.startswith(('TAP', 'PHY')) or master.startswith('TAPCELL'):
        return 'tap'
    for prefix, label in (('hold', 'hold'), ('rebuffer', 'timing repair'), ('split', 'timing repair'),
                          ('load_slew', 'slew repair'), ('clkbuf', 'clock'), ('clkrepeat', 'clock'),
                          ('clkload', 'clock'), ('input', 'port buffer'), ('output', 'port buffer'),
                          ('port', 'port buffer')):
        if leaf.startswith(prefix):
            return label
    return 'netlist'


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    size = cell_sizes(sys.argv[2])
    count, area = collections.Counter(), collections.Counter()
    missing = set()
    inside = False
    for line in open(sys.argv[1]):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside and line.lstrip().startswith('- '):
            words = line.split()
            if words[2] not in size:
                missing.add(words[2])
                continue
            label = kind(words[1], words[2])
            count[label] += 1
            area[label] += size[words[2]]
    if missing or not count:
        sys.exit('no size for cells: %s' % ' '.join(sorted(missing)) if missing else 'no components read')
    print('%-14s %8s %10s' % ('kind', 'cells', 'area um2'))
    for label in sorted(area, key=lambda k: -area[k]):
        print('%-14s %8d %10.2f' % (label, count[label], area[label]))
    placed = [k for k in count if k not in ('fill', 'tap', 'macro')]
    print('placed cells %d, cell area %.2f um2 (without fill, taps and macros)'
          % (sum(count[k] for k in placed), sum(area[k] for k in placed)))


main()
