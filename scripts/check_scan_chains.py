#!/usr/bin/env python3
"""Scan chain shift check"""
import argparse
import glob
import json
import os
import random
import re
import sys

PASS_CELLS = ('BUF', 'HB', 'INV', 'CKINV')
INVERTING_CELLS = ('INV', 'CKINV')
FLOP_OUTPUTS = ('QN', 'Q')
SHIFT_PERIOD_NS = 10.0
# Flop outputs get this delay in the bench's cell models. The clock tree is
# zero-delay there, so without it a flop behind a deeper tree branch would
# take the value that its neighbour has just launched.
FLOP_OUTPUT_DELAY_NS = 0.01


class CheckError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Return the top's ports, its instances and its assigns."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = re.findall(r'\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule', text, flags=re.S)
    if not modules:
        raise CheckError('no module in %s' % path)
    if len(modules) > 1:
        raise CheckError('%s holds %d modules, expected one flat module' % (path, len(modules)))
    top, _, body = modules[0]

    ports = {}
    instances = {}
    assigns = []
    for statement in re.split(r';\s*(?=\S|$)', body):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ('input', 'output', 'inout'):
            found = re.match(r'(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)$', statement, flags=re.S)
            if not found:
                raise CheckError('cannot parse port line: %s' % statement[:120])
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 0
            for name in found.group(4).split(','):
                ports[unescape(name)] = (found.group(1), width)
        elif keyword in ('wire', 'supply0', 'supply1'):
            continue
        elif keyword == 'assign':
            found = re.match(r'assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|\S+)\s*$', statement, flags=re.S)
            if not found:
                raise CheckError('cannot parse assign: %s' % statement[:120])
            assigns.append((unescape(found.group(1)), unescape(found.group(2))))
        else:
            found = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
            if not found:
                raise CheckError('cannot parse instance: %s' % statement[:120])
            master, name, body_text = found.groups()
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body_text):
                pins[pin] = unescape(net) if net.strip() else None
            instances[unescape(name)] = (master, pins)
    return top, ports, instances, assigns


def pin_direction(master, pin):
    base = master.split('_ASAP7')[0]
    if pin in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out', 'r0_rd_out'):
        return 'output'
    if base.startswith('TIE'):
        return 'output'
    return 'input'


def build_connectivity(ports, instances, assigns):
    """Map each net to its loads, with assigns joined into one net."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        a, b = root(left), root(right)
        if a != b:
            alias[a] = b
    loads = {}
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            net = root(net)
            if pin_direction(master, pin) == 'output':
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    port_of = {}
    for port, (direction, width) in ports.items():
        bits = ['%s[%d]' % (port, i) for i in range(width)] if width else [port]
        for bit in bits:
            port_of.setdefault(root(bit), []).append(bit)
    return root, loads, driver, port_of


def is_pass_cell(master):
    return master.startswith(PASS_CELLS)


def is_scan_flop(pins):
    return 'SI' in pins and 'SE' in pins


def next_stage(net, root, loads, instances, port_of, depth_limit=16):
    """Follow buffers and inverters from a net to scan inputs and scan outputs."""
    targets = []
    frontier = [(root(net), 0, [])]
    seen = set()
    while frontier:
        current, inversions, path = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in port_of.get(current, []):
            if port.startswith('scan_out['):
                targets.append(('port', port, inversions, path))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == 'SI' and is_scan_flop(pins):
                targets.append(('flop', name, inversions, path))
            elif is_pass_cell(master) and pin == 'A' and len(path) < depth_limit:
                output = pins.get('Y')
                if output:
                    flip = 1 if master.startswith(INVERTING_CELLS) else 0
                    frontier.append((root(output), inversions + flip, path + [name]))
    return targets


def trace_chains(netlist, chain_count):
    top, ports, instances, assigns = read_netlist(netlist)
    root, loads, driver, port_of = build_connectivity(ports, instances, assigns)
    for port in ('scan_in', 'scan_out', 'scan_en', 'test_mode', 'tclk'):
        if port not in ports:
            raise CheckError('the netlist has no port %s' % port)
    if ports['scan_in'][1] != chain_count or ports['scan_out'][1] != chain_count:
        raise CheckError('scan_in and scan_out are %d and %d bits wide, expected %d'
                         % (ports['scan_in'][1], ports['scan_out'][1], chain_count))

    chains = []
    errors = []
    on_chain = {}
    for chain in range(chain_count):
        net = 'scan_in[%d]' % chain
        flops = []
        inversions = 0
        buffers = 0
        while True:
            targets = next_stage(net, root, loads, instances, port_of)
            if len(targets) != 1:
                where = flops[-1] if flops else 'scan_in[%d]' % chain
                errors.append('chain %d: after %s (%d flops) the scan path reaches %s'
                              % (chain, where, len(flops),
                                 ', '.join(t[1] for t in targets) if targets else 'no scan input or scan_out'))
                break
            kind, name, flips, path = targets[0]
            inversions += flips
            buffers += len(path)
            if kind == 'port':
                if name != 'scan_out[%d]' % chain:
                    errors.append('chain %d ends at %s' % (chain, name))
                break
            if name in on_chain:
                errors.append('chain %d: %s is already on chain %d' % (chain, name, on_chain[name]))
                break
            on_chain[name] = chain
            master, pins = instances[name]
            flops.append(name)
            outputs = [pin for pin in FLOP_OUTPUTS if pins.get(pin)]
            if len(outputs) != 1:
                errors.append('chain %d: %s (%s) has %d connected outputs' % (chain, name, master, len(outputs)))
                break
            if outputs[0] == 'QN':
                inversions += 1
            net = pins[outputs[0]]
        chains.append({'chain': chain, 'length': len(flops), 'inversions': inversions,
                       'inverting': inversions % 2 == 1, 'buffers': buffers,
                       'first': flops[0] if flops else None, 'last': flops[-1] if flops else None})

    scan_flops = [name for name, (master, pins) in instances.items() if is_scan_flop(pins)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        errors.append('%d scan flops are on no chain, such as %s' % (len(missing), ', '.join(sorted(missing)[:3])))
    masters = sorted({master for master, _ in instances.values()})
    return {'netlist': os.path.abspath(netlist), 'top': top, 'ports': ports, 'chains': chains,
            'scan_flops': len(scan_flops), 'masters': masters, 'errors': errors}


# Cell models

def split_models(path):
    """Return the modules and the primitive blocks of a kit model file."""
    text = open(path).read()
    modules = {}
    for found in re.finditer(r'`timescale[^\n]*\n`celldefine\s*\nmodule\s+(\w+)\b.*?endmodule\s*\n`endcelldefine', text, flags=re.S):
        modules[found.group(1)] = found.group(0)
    primitives = re.findall(r'`ifdef\s+_udp_def_\w+.*?`endif', text, flags=re.S)
    return modules, primitives


def write_cell_models(masters, model_dir, out_path):
    """Write one model file for the masters, with each flavour taken from the RVT model."""
    rvt = {}
    primitives = []
    files = sorted(glob.glob(os.path.join(model_dir, 'asap7sc7p5t_*_RVT_*.v')))
    if not files:
        raise CheckError('no cell models in %s' % model_dir)
    for path in files:
        modules, blocks = split_models(path)
        rvt.update(modules)
        primitives.extend(blocks)
    if not primitives:
        raise CheckError('no primitives in the cell models of %s' % model_dir)

    written = []
    empty = []
    with open(out_path, 'w') as out:
        out.write('// Cell models for the scan shift bench\n\n')
        for block in primitives:
            out.write(block + '\n\n')
        for master in masters:
            found = re.match(r'(\w+)_ASAP7_75t_(R|L|SL)$', master)
            if not found:
                continue
            source = '%s_ASAP7_75t_R' % found.group(1)
            if source not in rvt:
                empty.append(master)
                continue
            model = rvt[source].replace(source, master)
            if re.match(r'(S?DF|ASYNC)', master):
                model = re.sub(r'\bbuf \((QN?), ', r'buf #(%g) (\1, ' % FLOP_OUTPUT_DELAY_NS, model)
            out.write(model + '\n\n')
            written.append(master)
    return written, empty


# Bench

def make_patterns(chains, extra, seed):
    longest = max(chain['length'] for chain in chains)
    cycles = longest + extra
    generator = random.Random(seed)
    patterns = []
    for chain in chains:
        bits = []
        # walking one, walking zero, then random bits
        bits += [1] + [0] * 15
        bits += [0] + [1] * 15
        while len(bits) < cycles:
            bits.append(generator.randint(0, 1))
        patterns.append(bits[:cycles])
    return cycles, patterns


def vector(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return "%d'h%x" % (len(bits), value)


def write_bench(trace, patterns, cycles, path):
    ports = trace['ports']
    lines = ['// Scan shift bench', '`timescale 1ns/1ps', 'module scan_tb;', '']
    lines.append('  localparam int CHAINS = %d;' % len(trace['chains']))
    lines.append('  localparam int CYCLES = %d;' % cycles)
    lines.append('')
    lines.append('  logic tclk = 1\'b0;')
    lines.append('  logic lclk = 1\'b0;')
    lines.append('  logic fclk = 1\'b0;')
    lines.append('  logic test_mode = 1\'b0;')
    lines.append('  logic scan_en = 1\'b0;')
    lines.append('  logic lrst_n = 1\'b0;')
    lines.append('  logic frst_n = 1\'b0;')
    lines.append('  logic [CHAINS-1:0] scan_in = \'0;')
    lines.append('  wire [CHAINS-1:0] scan_out;')
    lines.append('  logic [CYCLES-1:0] pattern [CHAINS];')
    lines.append('  logic [CYCLES-1:0] observed [CHAINS];')
    driven = {'tclk', 'lclk', 'fclk', 'test_mode', 'scan_en', 'lrst_n', 'frst_n', 'scan_in', 'scan_out'}
    connections = []
    for port in sorted(ports):
        direction, width = ports[port]
        if port in driven:
            connections.append('    .%s (%s)' % (port, port))
        elif direction == 'input':
            connections.append("    .%s (%s'b0)" % (port, width if width else 1))
        else:
            connections.append('    .%s ()' % port)
    lines.append('')
    lines.append('  // Block under test, with every other input held low')
    lines.append('  %s dut (' % trace['top'])
    lines.append(',\n'.join(connections))
    lines.append('  );')
    lines.append('')
    lines.append('  // Fast clocks for the controllers')
    lines.append('  always #0.5 lclk = ~lclk;')
    lines.append('  always #0.417 fclk = ~fclk;')
    lines.append('')
    lines.append('  initial begin')
    for index, bits in enumerate(patterns):
        lines.append('    pattern[%d] = %s;' % (index, vector(bits)))
    lines.append('')
    lines.append('    // Reset the controllers in functional mode')
    lines.append('    #40;')
    lines.append('    lrst_n = 1\'b1;')
    lines.append('    frst_n = 1\'b1;')
    lines.append('')
    lines.append('    // Enter shift and let the controllers settle')
    lines.append('    test_mode = 1\'b1;')
    lines.append('    scan_en = 1\'b1;')
    lines.append('    #40;')
    lines.append('    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);')
    lines.append('')
    lines.append('    // Sample before each rising edge of tclk, then drive the next bit')
    lines.append('    for (int cycle = 0; cycle < CYCLES; cycle++) begin')
    lines.append('      for (int chain = 0; chain < CHAINS; chain++) begin')
    lines.append('        observed[chain][cycle] = scan_out[chain];')
    lines.append('        scan_in[chain] = pattern[chain][cycle];')
    lines.append('      end')
    lines.append('      #%g tclk = 1\'b1;' % (SHIFT_PERIOD_NS / 2))
    lines.append('      #%g tclk = 1\'b0;' % (SHIFT_PERIOD_NS / 2))
    lines.append('      if (cycle % 500 == 0)')
    lines.append('        $display("scan: cycle %0d", cycle);')
    lines.append('    end')
    lines.append('')
    lines.append('    // Print what each chain gave, cycle 0 last')
    lines.append('    for (int chain = 0; chain < CHAINS; chain++)')
    lines.append('      $display("OBSERVED %0d %b", chain, observed[chain]);')
    lines.append('    $display("SCAN BENCH DONE");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def write_models(masters, args):
    """Write the cell models that a netlist needs, and fail on a master without one."""
    cell_file = os.path.join(args.out, 'cells.v')
    written, empty = write_cell_models(masters, args.cell_models, cell_file)
    port_less = [m for m in empty if re.match(r'(TAPCELL|FILLER|DECAP)', m)]
    unknown = [m for m in empty if m not in port_less]
    if unknown:
        raise CheckError('no cell model for %s' % ', '.join(unknown))
    with open(cell_file, 'a') as out:
        for master in port_less:
            out.write('module %s;\nendmodule\n\n' % master)
    print('cells: %d cell models written, %d empty (%s)' % (len(written), len(port_less), ', '.join(port_less)))
    return cell_file


def write_file_list(cell_file, args, benches):
    macros = sorted(glob.glob(os.path.join(args.macro_models, '*.v')))
    if not macros:
        raise CheckError('no macro models in %s' % args.macro_models)
    with open(os.path.join(args.out, 'files.f'), 'w') as out:
        for path in [cell_file] + macros:
            out.write('-v %s\n' % os.path.abspath(path))
        for path in [args.netlist] + benches:
            out.write('%s\n' % os.path.abspath(path))


def models(args):
    """Models and file list for another bench on the same netlist."""
    os.makedirs(args.out, exist_ok=True)
    top, ports, instances, assigns = read_netlist(args.netlist)
    masters = sorted({master for master, _ in instances.values()})
    cell_file = write_models(masters, args)
    write_file_list(cell_file, args, args.bench)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    trace = trace_chains(args.netlist, args.chains)
    for chain in trace['chains']:
        print('scan: chain %2d  %5d flops  %4d buffers  %s at scan_out' % (
            chain['chain'], chain['length'], chain['buffers'],
            'inverted' if chain['inverting'] else 'true'))
    print('scan: %d scan flops, %d on chains' % (trace['scan_flops'], sum(c['length'] for c in trace['chains'])))
    for error in trace['errors']:
        print('scan: %s' % error)
    if trace['errors']:
        raise CheckError('the chains could not be traced')

    cycles, patterns = make_patterns(trace['chains'], args.extra, args.seed)
    trace['cycles'] = cycles
    trace['patterns'] = [''.join(str(b) for b in bits) for bits in patterns]
    cell_file = write_models(trace['masters'], args)
    bench = os.path.join(args.out, 'scan_tb.sv')
    write_bench(trace, patterns, cycles, bench)
    write_file_list(cell_file, args, [bench])
    with open(os.path.join(args.out, 'trace.json'), 'w') as out:
        json.dump(trace, out)
    print('scan: bench for %d cycles written to %s' % (cycles, args.out))


def judge(args):
    trace = json.load(open(os.path.join(args.out, 'trace.json')))
    observed = {}
    done = False
    for line in open(args.log, errors='replace'):
        found = re.match(r'\s*OBSERVED\s+(\d+)\s+([01xzXZ]+)\s*$', line)
        if found:
            # the bench prints the vector MSB first, so cycle 0 comes last
            observed[int(found.group(1))] = found.group(2).lower()[::-1]
        elif line.startswith('SCAN BENCH DONE'):
            done = True
    if not done:
        raise CheckError('the bench did not finish (no end line in %s)' % args.log)

    failures = 0
    cycles = trace['cycles']
    print('scan: chain  length  inverted  compared  mismatches  result')
    for chain in trace['chains']:
        index = chain['chain']
        bits = observed.get(index)
        pattern = trace['patterns'][index]
        if bits is None or len(bits) != cycles:
            print('scan: chain %d has no complete output in the log' % index)
            failures += 1
            continue
        length = chain['length']
        flip = 1 if chain['inverting'] else 0
        compared = cycles - length
        mismatches = 0
        first_bad = None
        for cycle in range(length, cycles):
            expected = str(int(pattern[cycle - length]) ^ flip)
            if bits[cycle] != expected:
                mismatches += 1
                if first_bad is None:
                    first_bad = cycle
        ok = mismatches == 0 and compared > 0
        if not ok:
            failures += 1
        print('scan: %5d  %6d  %8s  %8d  %10d  %s%s' % (
            index, length, 'yes' if flip else 'no', compared, mismatches, 'pass' if ok else 'FAIL',
            '' if first_bad is None else ' (first at cycle %d)' % first_bad))
        if not ok:
            print('scan:        expected %s' % ''.join(
                str(int(pattern[c - length]) ^ flip) for c in range(length, min(cycles, length + 48))))
            print('scan:        observed %s' % bits[length:length + 48])
    if failures:
        raise CheckError('%d of %d chains failed the shift' % (failures, len(trace['chains'])))


def main():
    default_models = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare', help='trace the chains and write the shift bench')
    first.add_argument('--netlist', required=True)
    first.add_argument('--out', required=True)
    first.add_argument('--chains', type=int, default=16)
    first.add_argument('--extra', type=int, default=256)
    first.add_argument('--seed', type=int, default=1)
    first.add_argument('--cell-models', default=default_models)
    first.add_argument('--macro-models', default='tb/macros')
    second = commands.add_parser('judge', help='compare the shifted patterns in a simulation log')
    second.add_argument('--out', required=True)
    second.add_argument('--log', required=True)
    third = commands.add_parser('models', help='write cell models and a file list for another bench')
    third.add_argument('--netlist', required=True)
    third.add_argument('--out', required=True)
    third.add_argument('--bench', nargs='+', required=True)
    third.add_argument('--cell-models', default=default_models)
    third.add_argument('--macro-models', default='tb/macros')
    args = parser.parse_args()
    try:
        if args.command == 'models':
            if not os.path.isfile(args.netlist):
                raise CheckError('no netlist %s' % args.netlist)
            models(args)
            print('cells: models ready')
        elif args.command == 'prepare':
            if not os.path.isfile(args.netlist):
                raise CheckError('no netlist %s' % args.netlist)
            prepare(args)
            print('scan: bench ready')
        else:
            if not os.path.isfile(args.log):
                raise CheckError('no simulation log %s' % args.log)
            judge(args)
            print('scan: PASS, every chain shifts its pattern')
    except (CheckError, OSError, ValueError, KeyError) as error:
        print('scan: FAIL, %s' % error)
        sys.exit(1)


if __name__ == '__main__':
    main()
