#!/usr/bin/env python3
"""SLVT share check"""
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL)$')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAP)')
MACROS = re.compile(r'^(fakeram|fakeregfile)')
FLAVOURS = (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT'))


class CheckError(Exception):
    pass


def count_masters(path):
    """Count instances by master in a flat netlist."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = re.findall(r'\bmodule\s+\S+\s*\(.*?\)\s*;(.*?)\bendmodule', text, flags=re.S)
    if len(modules) != 1:
        raise CheckError('%s holds %d modules, expected one flat module' % (path, len(modules)))
    masters = Counter()
    for statement in re.split(r';', modules[0]):
        words = statement.split()
        if not words or words[0] in ('input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1'):
            continue
        if len(words) < 2 or '(' not in statement:
            raise CheckError('cannot parse: %s' % ' '.join(words)[:120])
        masters[words[0]] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--limit-pct', type=float, default=35.0)
    args = parser.parse_args()
    try:
        masters = count_masters(args.netlist)
        flavours = Counter()
        physical = 0
        macros = 0
        for master, count in masters.items():
            if MACROS.match(master):
                macros += count
                continue
            found = CELL.match(master)
            if not found:
                raise CheckError('instance master %s is neither a kit cell nor a macro' % master)
            if PHYSICAL_ONLY.match(found.group(1)):
                physical += count
                continue
            flavours[found.group(2)] += count
        total = sum(flavours.values())
        if total == 0:
            raise CheckError('no standard cells in %s' % args.netlist)
    except (CheckError, OSError) as error:
        print('vt: FAIL, %s' % error)
        sys.exit(1)

    print('vt: %d standard cells counted, %d tap, fill and decap cells and %d macros left out' % (total, physical, macros))
    for suffix, name in FLAVOURS:
        print('vt: %-4s %7d  %5.1f%%' % (name, flavours[suffix], 100.0 * flavours[suffix] / total))
    share = 100.0 * flavours['SL'] / total
    if share > args.limit_pct:
        print('vt: FAIL, SLVT share %.1f%% is over the specification\'s %.0f%%' % (share, args.limit_pct))
        sys.exit(1)
    print('vt: PASS, SLVT share %.1f%% (at most %.0f%%)' % (share, args.limit_pct))


if __name__ == '__main__':
    main()
