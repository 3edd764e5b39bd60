#!/usr/bin/env python3
"""Picture of a level's spare groups over its cells and blocks, drawn by KLayout from the DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r'^spare_([a-z]+)_g(\d+)_')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
PLACED = re.compile(r'^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')

# Layer colours: cells grey, blocks blue, spare groups of the base cover red, those of the control
# units' cover green and those added after the clock tree orange
LAYERS = ((1, 0x000000, 0xffffff, 1), (2, 0xb0b0b0, 0xb0b0b0, 0), (3, 0x3060c0, 0xd8e4f8, 0),
          (4, 0xd00000, 0xff2020, 0), (5, 0x006000, 0x00b000, 0), (6, 0xa05000, 0xff9900, 0))
MARK_LAYER = {'grid': 4, 'late': 6}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, required=True, help='pixels')
    parser.add_argument('--least', type=float, default=0.0, help='least side of a group mark in um')
    parser.add_argument('def_file')
    parser.add_argument('png')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    picture = layout.create_cell('picture')
    layers = {number: layout.layer(number, 0) for number, _, _, _ in LAYERS}

    units = 1000.0
    groups = {}
    section = None
    with open(args.def_file) as def_file:
        for line in def_file:
            line = line.strip()
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(word) for word in re.findall(r'-?\d+', line)]
                box = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                picture.shapes(layers[1]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                           db.DPoint(box.right, box.bottom), box.p1], 0.5))
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('END COMPONENTS'):
                break
            elif section == 'components':
                match = PLACED.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    print('spare_picture.py: %s of %s is in no LEF' % (master, name), file=sys.stderr)
                    return 1
                width, height = sizes[master]
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                left = float(x) / units
                bottom = float(y) / units
                box = db.DBox(left, bottom, left + width, bottom + height)
                spare = SPARE.match(name)
                if spare:
                    groups[spare.groups()] = groups.get(spare.groups(), db.DBox()) + box
                elif width > 20 or height > 20:
                    picture.shapes(layers[3]).insert(box)
                elif not PHYSICAL_ONLY.match(master):
                    picture.shapes(layers[2]).insert(box)
    if not groups:
        print('spare_picture.py: no spare groups in %s' % args.def_file, file=sys.stderr)
        return 1

    for (region, _), box in groups.items():
        grow_x = max(0.0, (args.least - box.width()) / 2)
        grow_y = max(0.0, (args.least - box.height()) / 2)
        picture.shapes(layers[MARK_LAYER.get(region, 5)]).insert(box.enlarged(grow_x, grow_y))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.clear_layers()
    for number, frame, fill, dither in LAYERS:
        properties = lay.LayerProperties()
        properties.source = '%d/0' % number
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bounds = picture.dbbox()
    height = max(1, int(round(args.width * bounds.height() / bounds.width())))
    view.save_image(args.png, args.width, height)
    print('%s: %d spare groups drawn' % (args.png, len(groups)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
