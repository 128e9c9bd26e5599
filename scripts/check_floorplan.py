#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

MACRO_GROUPS = {
    'replay': ('fakeram_256x64', 'u_control.'),
    'seq_map': ('fakeregfile_128x64', 'u_control.'),
    'rx_data': ('fakeregfile_128x64', 'u_receive.'),
    'rx_header': ('fakeregfile_64x64', 'u_receive.'),
    'tx_queue': ('fakeregfile_64x64', 'u_transmit.'),
}
TEST_PORTS = ('tclk', 'test_mode', 'scan_en', 'test_lclk_pulses', 'test_fclk_pulses', 'scan_in', 'scan_out')
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']
FLOP_PREFIXES = ('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC')


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, text):
        print('%s  %s' % ('PASS' if condition else 'FAIL', text))
        if not condition:
            self.count += 1
        return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r'\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', line)
        if found:
            value = found.group(2).strip('{}').split()
            settings[found.group(1)] = value if len(value) != 1 else value[0]
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'pins': {}}
            elif name and words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
            elif name and pin and words[0] == 'DIRECTION':
                masters[name]['pins'][pin] = words[1]
            elif name and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'blockages': [], 'routed_layers': set()}
    section = None
    pending = ''
    for line in open(path):
        stripped = line.strip()
        if not section:
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                design['dbu'] = int(stripped.split()[3])
            elif stripped.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', stripped)]
                design['die'] = numbers[:4]
            for name in ('COMPONENTS', 'PINS', 'NETS', 'BLOCKAGES', 'SPECIALNETS'):
                if stripped.startswith(name + ' '):
                    section = name
            continue
        if stripped.startswith('END ' + section):
            section = None
            pending = ''
            continue
        pending += ' ' + stripped
        if not stripped.endswith(';'):
            continue
        record, pending = pending.strip(), ''
        if section == 'COMPONENTS':
            found = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', record)
            if found:
                design['components'][unescape(found.group(1))] = {
                    'master': found.group(2), 'x': int(found.group(4)), 'y': int(found.group(5)),
                    'orient': found.group(6), 'status': found.group(3)}
            else:
                found = re.match(r'-\s+(\S+)\s+(\S+)', record)
                design['components'][unescape(found.group(1))] = {'master': found.group(2), 'status': 'UNPLACED'}
        elif section == 'PINS':
            found = re.match(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', record)
            if not found:
                continue
            layer = re.search(r'\+\s+LAYER\s+(\S+)', record)
            place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', record)
            use = re.search(r'\+\s+USE\s+(\S+)', record)
            design['pins'][unescape(found.group(1))] = {
                'net': unescape(found.group(2)), 'layer': layer.group(1) if layer else None,
                'location': (int(place.group(1)), int(place.group(2))) if place else None,
                'use': use.group(1) if use else 'SIGNAL'}
        elif section == 'NETS':
            found = re.match(r'-\s+(\S+)', record)
            terms = [(unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', record)]
            design['nets'][unescape(found.group(1))] = terms
            for layer in re.findall(r'(?:ROUTED|NEW)\s+(\S+)', record):
                design['routed_layers'].add(layer)
        elif section == 'BLOCKAGES':
            numbers = [int(n) for n in re.findall(r'-?\d+', record)]
            if 'PLACEMENT' in record and len(numbers) >= 4:
                design['blockages'].append(numbers[:4])
    return design


def cell_box(component, masters, dbu):
    width, height = masters[component['master']]['size']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + int(round(width * dbu)), component['y'] + int(round(height * dbu)))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, settings):
    margin = int(round(float(settings['core_margin']) * design['dbu']))
    die = design['die']
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def utilization(design, masters, core):
    area = 0
    for component in design['components'].values():
        width, height = masters[component['master']]['size']
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / float(design['dbu']) ** 2
    return 100.0 * area / core_area


def check_floorplan_start(failures, path, settings, masters):
    design = read_def(path)
    core = core_box(design, settings)
    target = 100.0 * float(settings['core_utilization'])
    start = utilization(design, masters, core)
    length = (core[2] - core[0]) / design['dbu']
    height = (core[3] - core[1]) / design['dbu']
    failures.check(abs(start - target) <= 1.0, 'start utilization %.1f%% (target %.0f%% +-1)' % (start, target))
    aspect = float(settings['core_aspect'])
    failures.check(abs(length / height - aspect) <= 0.02 * aspect,
                   'core %.2f x %.2f um, length %.2f times the height (target %.1f)' % (length, height, length / height, aspect))


def check_macros(failures, design, masters, settings, core):
    dbu = design['dbu']
    macros = {name: c for name, c in design['components'].items() if c['master'] in ('fakeram_256x64', 'fakeregfile_128x64', 'fakeregfile_64x64')}
    failures.check(len(macros) == 24, '%d macros (24 expected)' % len(macros))
    groups = defaultdict(list)
    for name, component in macros.items():
        group = [g for g, (master, prefix) in MACRO_GROUPS.items() if component['master'] == master and name.startswith(prefix)]
        failures.check(len(group) == 1, 'macro %s belongs to one group' % name) if len(group) != 1 else None
        if group:
            groups[group[0]].append(name)
    for group, count in (('replay', 8), ('seq_map', 2), ('rx_data', 4), ('rx_header', 6), ('tx_queue', 4)):
        failures.check(len(groups[group]) == count, '%s has %d macros (%d expected)' % (group, len(groups[group]), count))

    # Fixed, inside the core, apart
    boxes = {name: cell_box(c, masters, dbu) for name, c in macros.items()}
    fixed = all(c['status'] in ('FIXED', 'COVER') for c in macros.values())
    failures.check(fixed, 'every macro is fixed')
    inside = all(b[0] >= core[0] and b[1] >= core[1] and b[2] <= core[2] and b[3] <= core[3] for b in boxes.values())
    failures.check(inside, 'every macro lies inside the core')
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    failures.check(not clashes, 'no two macros overlap%s' % (' (%s and %s)' % clashes[0] if clashes else ''))

    # Pin edges face a channel: orientation N (pins west) or FN (pins east) only
    orientations = set(c['orient'] for c in macros.values())
    failures.check(orientations <= {'N', 'FN'}, 'macro orientations %s are N and FN (pins on a vertical edge)' % sorted(orientations))
    channel = float(settings['macro_pin_channel'])
    faced = 0
    for name, component in macros.items():
        if component['orient'] != 'N':
            continue
        box = boxes[name]
        partners = [other for other, b in boxes.items() if macros[other]['orient'] == 'FN'
                    and abs(b[1] - box[1]) <= dbu and abs((box[0] - b[2]) / dbu - channel) <= 0.5]
        faced += bool(partners)
    unmirrored = sum(1 for c in macros.values() if c['orient'] == 'N')
    failures.check(faced == unmirrored, '%d of %d unmirrored macros face a mirrored one across a %.1f um channel' % (faced, unmirrored, channel))

    # Tiers along the north edge
    top = core[3]
    for group, tiers in (('replay', 1), ('seq_map', 2), ('rx_data', 2), ('rx_header', 2), ('tx_queue', 2)):
        rows = sorted(set(boxes[n][3] for n in groups[group]), reverse=True)
        highest = rows[0] if rows else 0
        failures.check(len(rows) == tiers and top - highest <= 0.2 * dbu,
                       '%s stands in %d tier(s) at the north edge (%d found, top %.2f um below the core)' % (group, tiers, len(rows), (top - highest) / dbu))

    # Halos: no cell within the keep-out
    halo = int(round(float(settings['macro_halo']) * dbu))
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in design['components'].items():
        if name in macros or component['status'] == 'UNPLACED' or component['master'].startswith('TAPCELL'):
            continue
        box = cell_box(component, masters, dbu)
        if any(overlap(box, k) for k in keepouts):
            intruders.append(name)
    failures.check(not intruders, 'no cell inside a macro halo of %.1f um%s' % (float(settings['macro_halo']), ' (%d, such as %s)' % (len(intruders), intruders[0]) if intruders else ''))
    return groups, boxes


def base(name):
    return name.split('[')[0]


def bit(name):
    found = re.search(r'\[(\d+)\]', name)
    return int(found.group(1)) if found else 0


def check_pins(failures, design, settings, core, groups, boxes):
    dbu = design['dbu']
    die = design['die']
    pins = {n: p for n, p in design['pins'].items() if p['use'] not in ('POWER', 'GROUND')}
    unplaced = [n for n, p in pins.items() if p['location'] is None]
    failures.check(not unplaced, 'every port is placed%s' % (' (%s is not)' % unplaced[0] if unplaced else ''))

    def edge(pin):
        x, y = pin['location']
        if y >= die[3] - dbu:
            return 'north'
        if y <= die[1] + dbu:
            return 'south'
        if x <= die[0] + dbu:
            return 'west'
        if x >= die[2] - dbu:
            return 'east'
        return 'inside'

    wrong = []
    for name, pin in pins.items():
        if pin['location'] is None:
            continue
        if name.startswith('pipe_') or name in ('lclk', 'lrst_n'):
            expected = 'south'
        elif name.startswith('fab_') or name in ('fclk', 'frst_n'):
            expected = 'north'
        elif base(name) in TEST_PORTS:
            expected = 'west'
        else:
            expected = '?'
        if edge(pin) != expected:
            wrong.append('%s on %s, not %s' % (name, edge(pin), expected))
    failures.check(not wrong, 'pins on their edges: PIPE south, fabric north, test west%s' % (' (%d wrong, such as %s)' % (len(wrong), wrong[0]) if wrong else ''))

    # Lane order
    lane_x = defaultdict(list)
    for name, pin in pins.items():
        if pin['location'] is None or not name.startswith(('pipe_tx_data', 'pipe_rx_data', 'pipe_tx_datak', 'pipe_rx_datak', 'pipe_rx_valid')):
            continue
        index = bit(name)
        lane = index // 32 if base(name) in ('pipe_tx_data', 'pipe_rx_data') else (index // 4 if 'datak' in name else index)
        lane_x[lane].append(pin['location'][0])
    spans = [(min(lane_x[k]), max(lane_x[k])) for k in range(8)] if len(lane_x) == 8 else []
    ordered = bool(spans) and all(spans[k][1] < spans[k + 1][0] for k in range(7))
    failures.check(ordered, 'PIPE lanes 0 to 7 from west to east, each lane in its own span')
    centre = [pins[n]['location'][0] for n in ('lclk', 'lrst_n', 'pipe_link_up', 'pipe_link_down_req', 'pipe_retrain_req') if n in pins]
    failures.check(bool(spans) and len(centre) == 5 and all(spans[3][1] < x < spans[4][0] for x in centre),
                   'lclk, lrst_n and the PHY control pins lie between lanes 3 and 4')

    # Fabric pins over their queues
    def span(names):
        return min(boxes[n][0] for n in names), max(boxes[n][2] for n in names)
    rx_west, rx_east = span(groups['rx_data'] + groups['rx_header'])
    tx_west, tx_east = span(groups['tx_queue'] + groups['seq_map'])
    rx_pins = [p['location'][0] for n, p in pins.items() if n.startswith('fab_rx_') and p['location']]
    tx_pins = [p['location'][0] for n, p in pins.items() if n.startswith('fab_tx_') and p['location']]
    rx_mean = sum(rx_pins) / max(1, len(rx_pins))
    tx_mean = sum(tx_pins) / max(1, len(tx_pins))
    failures.check(rx_west <= rx_mean <= rx_east, 'fab_rx_ pins centred over the receive queues (%.1f um in %.1f-%.1f)' % (rx_mean / dbu, rx_west / dbu, rx_east / dbu))
    failures.check(tx_west - 20 * dbu <= tx_mean <= tx_east + 20 * dbu, 'fab_tx_ pins over the transmit queue (%.1f um, queue %.1f-%.1f)' % (tx_mean / dbu, tx_west / dbu, tx_east / dbu))
    if 'fclk' in pins:
        fclk_x = pins['fclk']['location'][0]
        failures.check(max(rx_pins) < fclk_x < min(tx_pins), 'fclk between the fab_rx_ and fab_tx_ pins (%.1f um)' % (fclk_x / dbu))

    # Clock controllers beside their clock pins
    for domain in ('lclk', 'fclk'):
        if domain not in pins or pins[domain]['location'] is None:
            continue
        px, py = pins[domain]['location']
        cells = [c for n, c in design['components'].items() if n.startswith('u_%s_occ.' % domain) and 'x' in c]
        far = [c for c in cells if abs(c['x'] - px) > 15 * dbu or abs(c['y'] - py) > 15 * dbu]
        failures.check(bool(cells) and not far, '%d cells of the %s controller within 15 um of its pin%s' % (len(cells), domain, ' (%d are not)' % len(far) if far else ''))

    # Layers
    top_signal = settings['signal_layers'][-1]
    high = [n for n, p in pins.items() if p['layer'] and LAYER_ORDER.index(p['layer']) > LAYER_ORDER.index(top_signal)]
    failures.check(not high, 'signal pins on %s or below%s' % (top_signal, ' (%s is not)' % high[0] if high else ''))
    supply = [p['layer'] for p in design['pins'].values() if p['use'] in ('POWER', 'GROUND')]
    failures.check(bool(supply) and set(supply) == {'M9'}, 'supply pins on M9 (%s)' % sorted(set(supply)))


def check_scan(failures, design, masters, settings, core):
    dbu = design['dbu']
    components = design['components']
    pins_of = defaultdict(dict)
    for net, terms in design['nets'].items():
        for inst, pin in terms:
            pins_of[inst][pin] = net
    net_terms = design['nets']
    port_nets = defaultdict(set)
    for name, pin in design['pins'].items():
        port_nets[pin['net']].add(name)

    def is_flop(inst):
        return components.get(inst, {}).get('master', '').startswith(FLOP_PREFIXES)

    domain_cache = {}

    def domain(net):
        if net in domain_cache:
            return domain_cache[net]
        ports = set()
        seen = set()
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            ports |= port_nets.get(current, set())
            for inst, pin in net_terms.get(current, []):
                if inst == 'PIN' or is_flop(inst):
                    continue
                master = masters.get(components.get(inst, {}).get('master', ''), {'pins': {}})
                if master['pins'].get(pin) != 'OUTPUT':
                    continue
                for other, other_net in pins_of[inst].items():
                    if master['pins'].get(other) == 'INPUT':
                        queue.append(other_net)
        found = sorted(ports & {'lclk', 'fclk'})
        domain_cache[net] = found[0] if len(found) == 1 else None
        return domain_cache[net]

    # Follow each chain from scan_in through SI and QN to scan_out
    scan_flops = [n for n, c in components.items() if c['master'].startswith('SDF')]
    count = int(settings['scan_chain_count'])
    chains = []
    visited = set()
    def is_repeater(inst):
        return components.get(inst, {}).get('master', '').startswith(('BUF', 'INV', 'HB', 'CKINV', 'CKBUF'))

    def next_stage(net):
        # SI loads and the scan output behind this net, through buffers and inverters
        loads, ends = [], set()
        queue, seen = deque([net]), set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            ends |= port_nets.get(current, set())
            for inst, pin in net_terms.get(current, []):
                if pin == 'SI':
                    loads.append(inst)
                elif is_repeater(inst) and pin == 'A' and pins_of[inst].get('Y'):
                    queue.append(pins_of[inst]['Y'])
        return loads, ends

    for chain in range(count):
        net = design['pins'].get('scan_in[%d]' % chain, {}).get('net')
        members = []
        end = None
        while net is not None and len(members) <= len(scan_flops):
            loads, ends = next_stage(net)
            if 'scan_out[%d]' % chain in ends:
                end = net
            if len(loads) != 1:
                break
            members.append(loads[0])
            net = pins_of[loads[0]].get('QN')
        chains.append((members, end))
        visited.update(members)
    failures.check(all(end for _, end in chains) and len(chains) == count,
                   '%d chains run from scan_in to scan_out' % sum(1 for _, end in chains if end))
    failures.check(len(visited) == len(scan_flops), '%d of %d scan flops lie on a chain' % (len(visited), len(scan_flops)))
    lengths = [len(m) for m, _ in chains]
    failures.check(bool(lengths) and min(lengths) > 0, 'chain lengths %d to %d' % (min(lengths or [0]), max(lengths or [0])))
    mixed = []
    for index, (members, _) in enumerate(chains):
        domains = set(domain(pins_of[m].get('CLK')) for m in members)
        if len(domains) != 1 or None in domains:
            mixed.append('chain %d: %s' % (index, sorted(str(d) for d in domains)))
        else:
            print('      chain %2d: %5d flops, %s' % (index, len(members), domains.pop()))
    failures.check(not mixed, 'each chain lies in one clock domain%s' % (' (%s)' % mixed[0] if mixed else ''))
    reach = 0.1 * (core[2] - core[0])
    far = [i for i, (m, _) in enumerate(chains) if m and components[m[-1]]['x'] - min(components[f]['x'] for f in m) > reach]
    failures.check(not far, 'every chain ends within 10%% of the core length of its westmost flop%s' % (' (chain %d does not)' % far[0] if far else ''))

    # Plain flops: only the controllers' registers and synchronizer first stages
    plain = [n for n, c in components.items() if c['master'].startswith('DFF')]
    allowed = settings['scan_plain_patterns']
    allowed = allowed if isinstance(allowed, list) else [allowed]
    import fnmatch
    stray = [n for n in plain if not any(fnmatch.fnmatchcase(n, p) for p in allowed)]
    failures.check(not stray, '%d plain flip-flops, all controller registers or first stages%s' % (len(plain), ' (%s is not)' % stray[0] if stray else ''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
    parser.add_argument('--floorplan-def', help='DEF of the floorplan, for the start utilization')
    parser.add_argument('--settings', required=True, help='the flow settings (Tcl)')
    parser.add_argument('--platform', default=os.environ.get('PLATFORM_DIR', os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7')))
    arguments = parser.parse_args()

    failures = Failures()
    settings = read_settings(arguments.settings)
    lefs = sorted(glob.glob(os.path.join(arguments.platform, 'lef', 'asap7sc7p5t_28_*_1x_*.lef')))
    lefs += [os.path.join(arguments.platform, 'lef', m + '.lef') for m in ('fakeram_256x64', 'fakeregfile_128x64', 'fakeregfile_64x64')]
    masters = read_lef_masters(lefs)
    print('check_floorplan: reading %s' % arguments.def_file)
    design = read_def(arguments.def_file)
    core = core_box(design, settings)

    print('check_floorplan: size')
    if arguments.floorplan_def:
        check_floorplan_start(failures, arguments.floorplan_def, settings, masters)
    placed = utilization(design, masters, core)
    print('      placed utilization %.1f%%' % placed)
    unplaced = [n for n, c in design['components'].items() if c['status'] == 'UNPLACED']
    failures.check(not unplaced, 'every cell is placed%s' % (' (%d are not)' % len(unplaced) if unplaced else ''))

    print('check_floorplan: macros')
    groups, boxes = check_macros(failures, design, masters, settings, core)
    print('check_floorplan: pins and layers')
    check_pins(failures, design, settings, core, groups, boxes)
    failures.check(settings['signal_layers'][-1] == 'M7' and settings['signal_layers'][0] in ('M1', 'M2'),
                   'signals routed on %s to %s' % tuple(settings['signal_layers']))
    above = sorted(l for l in design['routed_layers'] if LAYER_ORDER.index(l) > LAYER_ORDER.index('M7')) if design['routed_layers'] else []
    failures.check(not above, 'no signal wire above M7%s' % (' (%s)' % above if above else ''))
    print('check_floorplan: scan')
    check_scan(failures, design, masters, settings, core)

    if failures.count:
        print('check_floorplan: FAIL, %d check(s) failed' % failures.count)
        return 1
    print('check_floorplan: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
