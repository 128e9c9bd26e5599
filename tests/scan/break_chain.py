#!/usr/bin/env python3
"""Broken scan chain netlist"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from check_scan_chains import build_connectivity, next_stage, read_netlist  # noqa: E402


def chain_flops(netlist, chain):
    """Return the flops of one chain in shift order."""
    top, ports, instances, assigns = read_netlist(netlist)
    root, loads, driver, port_of = build_connectivity(ports, instances, assigns)
    flops = []
    net = 'scan_in[%d]' % chain
    while True:
        targets = next_stage(net, root, loads, instances, port_of)
        if len(targets) != 1:
            raise SystemExit('break: chain %d cannot be traced in the source netlist' % chain)
        kind, name, flips, path = targets[0]
        if kind == 'port':
            return flops
        flops.append(name)
        pins = instances[name][1]
        net = pins.get('QN') or pins.get('Q')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--pin', choices=['SI', 'SE'], required=True,
                        help='SI cuts the chain where the netlist shows it, SE only in simulation')
    args = parser.parse_args()

    flops = chain_flops(args.netlist, args.chain)
    victim = flops[len(flops) // 2]
    text = open(args.netlist).read()
    escaped = '\\' + victim + ' ' if not re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', victim) else victim
    start = text.find(' ' + escaped)
    if start < 0:
        raise SystemExit('break: %s not found in the netlist text' % victim)
    end = text.index(';', start)
    statement = text[start:end]
    broken, count = re.subn(r'\.%s\(([^()]*)\)' % args.pin, ".%s(1'b0)" % args.pin, statement)
    if count != 1:
        raise SystemExit('break: %s has no %s connection' % (victim, args.pin))
    with open(args.out, 'w') as out:
        out.write(text[:start] + broken + text[end:])
    print('break: chain %d, flop %d of %d (%s), %s tied low, written to %s'
          % (args.chain, len(flops) // 2, len(flops), victim, args.pin, args.out))


if __name__ == '__main__':
    main()
