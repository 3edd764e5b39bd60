"""Windows that each sign-off DRC run drew, and the markers that it found in them."""

import argparse
import collections
import json
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(gds):
    """Column and row of a window's GDS, from the overlap of every layer's extent, or where the layers
    do not overlap (beside a black-box SRAM), from the middle of their extents."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        raise ValueError('%s holds no shapes' % gds)
    overlap = boxes[0]
    for box in boxes[1:]:
        overlap = overlap & box
    if not overlap.empty():
        centre = overlap.center()
        x, y = centre.x, centre.y
    else:
        xs = sorted(box.center().x for box in boxes)
        ys = sorted(box.center().y for box in boxes)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    return int(x // WINDOW_UM), int(y // WINDOW_UM)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', type=pathlib.Path, help="sign-off output folders of a level's DRC runs")
    args = parser.parse_args()

    failed = False
    for run in args.runs:
        report = json.loads((run / 'report.json').read_text())
        drc = report['checks'].get('drc')
        if not drc or drc.get('status') in (None, 'not run'):
            print('%s: no DRC result' % run)
            failed = True
            continue
        figures = {name: value['value'] for name, value in drc.get('figures', {}).items()}
        windows = sorted(window_of(gds) for gds in (run / 'drc').glob('window*.gds'))
        rules = collections.Counter(line.split()[0] for line in (run / 'drc' / 'violations.txt').read_text().splitlines()
                                    if line.strip())
        print('%s: %s, %d windows, %s judged markers, %s stock markers' % (
            run.name, drc['status'], len(windows), figures.get('drc_violations'), figures.get('drc_stock_markers')))
        print('  windows (column,row of %g um): %s' % (WINDOW_UM, ' '.join('%d,%d' % window for window in windows)))
        print('  markers by rule: %s' % ', '.join('%s %d' % item for item in sorted(rules.items())))
        for note in drc.get('notes', []):
            print('  note: %s' % note)
        if drc['status'] != 'pass' or not windows:
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
