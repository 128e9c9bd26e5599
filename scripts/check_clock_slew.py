#!/usr/bin/env python3
"""Clock tree slew check"""
import argparse
import os
import sys

from check_clock_skew import CheckError, add_common_arguments, read_report


def main():
    parser = argparse.ArgumentParser()
    add_common_arguments(parser)
    args = parser.parse_args()

    misses = []
    print('slew: mode     corner  clock  limit ps  pins  worst ps  over  worst pin')
    try:
        for mode in args.modes:
            for corner in args.corners:
                report = read_report(os.path.join(args.report_dir, '%s_%s.txt' % (mode, corner)))
                if not report['limits']:
                    raise CheckError('%s %s: the SDC sets no set_max_transition -clock_path, so there is no limit to hold'
                                     % (mode, corner))
                clocks = sorted({c for pin in report['tree'] for c in pin['clocks']})
                limits = {}
                for value, objects in report['limits']:
                    # a limit on the design rather than on clocks binds every clock
                    named = [o for o in objects if o in clocks or o in ('lclk', 'fclk', 'tclk')]
                    targets = named if named else clocks
                    for clock in targets:
                        limits[clock] = min(value, limits.get(clock, value))
                for clock in clocks:
                    if clock not in limits:
                        raise CheckError('%s %s: the SDC sets no clock path slew limit on %s' % (mode, corner, clock))
                    pins = [p for p in report['tree'] if clock in p['clocks']]
                    worst = max(pins, key=lambda p: p['slew'])
                    over = [p for p in pins if p['slew'] > min(limits[c] for c in p['clocks'])]
                    print('slew: %-8s %-7s %-6s %8.1f  %5d  %8.1f  %4d  %s' % (
                        mode, corner, clock, limits[clock], len(pins), worst['slew'], len(over), worst['pin']))
                    for pin in sorted(over, key=lambda p: -p['slew'])[:5]:
                        misses.append('%s %s %s: %s at %.1f ps' % (mode, corner, clock, pin['pin'], pin['slew']))
                    if len(over) > 5:
                        misses.append('%s %s %s: and %d more pins over %.1f ps'
                                      % (mode, corner, clock, len(over) - 5, limits[clock]))
    except (CheckError, OSError, ValueError) as error:
        print('slew: FAIL, %s' % error)
        sys.exit(1)

    for miss in misses:
        print('slew: miss  %s' % miss)
    if misses:
        print('slew: FAIL, clock tree pins over the SDC\'s clock path limit')
        sys.exit(1)
    print('slew: PASS, every clock tree pin within the SDC\'s clock path limit in %s at %s'
          % (', '.join(args.modes), ', '.join(args.corners)))


if __name__ == '__main__':
    main()
