#!/usr/bin/env python3
"""Streams a routed DEF to GDS with every cell's own layout from the kit's GDS files."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(files):
    names = set()
    for path in files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == 'MACRO':
                    names.add(words[1])
    return names


def cell_names(files):
    names = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech', required=True, help='KLayout technology file (.lyt)')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then the cells and blocks')
    parser.add_argument('--gds', nargs='+', required=True, help='layouts of the cells and blocks')
    parser.add_argument('--allow-empty', default='', help='cells that may have no layout, as a regular expression')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # LEF and DEF reading as the kit's technology file sets it, with our own file lists
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed master must come from a GDS, or its LEF abstract would be streamed in its place.
    # The DEF's own vias are cells too, and are left out here.
    drawn = cell_names(args.gds)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    masters = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()} & masters
    missing = sorted(name for name in used if name not in drawn and not (allowed and allowed.fullmatch(name)))
    if missing:
        print('gds_merge: no layout for %d cells: %s' % (len(missing), ' '.join(missing[:10])), file=sys.stderr)
        return 1

    layout.write(args.output)
    print('gds_merge: %s, %d instances of %d masters' % (args.output, top.child_instances(), len(used)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
