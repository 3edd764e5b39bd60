#!/usr/bin/env python3
"""Holds the last layout stage of each level to met timing and a clean route, unless signoff/pending lists the miss."""

import argparse
import pathlib
import sys

STAGES = ('finish', 'eco', 'route', 'cts', 'place')


def read_metrics(path):
    metrics = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            metrics[words[0]] = float(words[1])
    return metrics


def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith('#'):
            keys.add(words[0])
    return keys


def misses(stage, metrics):
    """(key, text) for each figure of the stage that fails."""
    found = []

    def need(key, name, least):
        if name not in metrics:
            found.append((key, '%s missing from the %s report' % (name, stage)))
        elif metrics[name] < least:
            found.append((key, '%s %g' % (name, metrics[name])))

    # Hold is judged once the tree is built, and routing from the routed stages on.
    if stage == 'place':
        need('setup', 'setup_wns_ps', 0)
    else:
        need('setup', 'setup_wns_ps_slow', 0)
        need('hold', 'hold_wns_ps_slow', 0)
        need('hold', 'hold_wns_ps_fast', 0)
    if stage in ('route', 'eco', 'finish'):
        for name in ('router_violations', 'wiring_faults'):
            if name not in metrics:
                found.append(('route', '%s missing from the route report' % name))
            elif metrics[name] > 0:
                found.append(('route', '%s %d' % (name, metrics[name])))
    return found


def power_sources(path):
    """The sources lines of a sign-off configuration or of the grid's report, by net."""
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith('sources.'):
            name, _, value = line.partition('=')
            found[name.strip()] = value.strip()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--build', required=True, type=pathlib.Path)
    parser.add_argument('--pending', required=True, type=pathlib.Path)
    parser.add_argument('--sources', nargs=2, type=pathlib.Path, metavar=('CONFIG', 'REPORT'),
                        help='a sign-off configuration whose IR-drop sources must equal the grid report')
    parser.add_argument('levels', nargs='+')
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = False
    if args.sources:
        config, report = args.sources
        if not report.exists():
            print('CHECK flow FAIL sources: no report %s' % report)
            failed = True
        elif not power_sources(report) or power_sources(config) != power_sources(report):
            print('CHECK flow FAIL sources: %s differs from %s' % (config, report))
            failed = True
        else:
            print('CHECK flow sources match %s' % report)
    for level in args.levels:
        reports = args.build / level / 'reports'
        stage = next((stage for stage in STAGES if (args.build / level / ('%s.def' % stage)).exists()), None)
        if stage is None:
            print('CHECK flow FAIL %s: no placed layout' % level)
            failed = True
            continue

        # The routed figures stand in the report of the last routing stage, which the finish stage does not repeat.
        if stage == 'finish':
            stage = 'eco' if (args.build / level / 'eco.def').exists() else 'route'
        report = reports / ('%s_metrics.txt' % stage)
        if not report.exists():
            print('CHECK flow FAIL %s: no report %s' % (level, report))
            failed = True
            continue

        for key, text in misses(stage, read_metrics(report)):
            row = '%s_flow_%s' % (level, key)
            if row in pending:
                print('CHECK flow OPEN %s %s: %s (listed as %s)' % (level, stage, text, row))
            else:
                print('CHECK flow FAIL %s %s: %s' % (level, stage, text))
                failed = True
        print('CHECK flow %s %s %s' % (level, stage, 'done'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
