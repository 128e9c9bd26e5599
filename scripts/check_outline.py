#!/usr/bin/env python3
"""Outline and utilization check"""
import argparse
import glob
import os
import re
import sys

ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 2.0
PHYSICAL_ONLY = re.compile(r'^(FILLER|FILLERxp5|DECAP)')


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r'\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', line)
        if found:
            settings[found.group(1)] = found.group(2).strip('{}')
    for name in ('core_aspect', 'core_margin', 'core_utilization'):
        if name not in settings:
            raise CheckError('%s sets no %s' % (path, name))
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ('MACRO', 'SITE'):
                name = words[1]
            elif name and words and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    """Die, rows and components of a DEF, read as a stream."""
    design = {'rows': [], 'components': []}
    section = None
    record = ''
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    design['dbu'] = int(stripped.split()[3])
                elif stripped.startswith('DIEAREA'):
                    numbers = [int(n) for n in re.findall(r'-?\d+', stripped)]
                    if len(numbers) != 4:
                        raise CheckError('cannot parse %s' % stripped)
                    design['die'] = numbers
                elif stripped.startswith('ROW '):
                    found = re.match(r'ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', stripped)
                    if not found:
                        raise CheckError('cannot parse %s' % stripped)
                    design['rows'].append((found.group(1),) + tuple(int(v) for v in found.groups()[1:]))
                elif stripped.startswith('COMPONENTS '):
                    section = 'COMPONENTS'
                elif stripped.startswith('NETS ') or stripped.startswith('SPECIALNETS '):
                    # nothing needed past the components
                    if 'components_done' in design:
                        break
                continue
            if stripped.startswith('END COMPONENTS'):
                section = None
                design['components_done'] = True
                continue
            record += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            found = re.match(r'-\s+(\S+)\s+(\S+)', record.strip())
            if not found:
                raise CheckError('cannot parse component %s' % record.strip()[:100])
            design['components'].append((found.group(1), found.group(2)))
            record = ''
    for key in ('dbu', 'die', 'components_done'):
        if key not in design:
            raise CheckError('%s has no %s' % (path, key.replace('_done', '')))
    if not design['rows']:
        raise CheckError('%s has no rows' % path)
    return design


def core_of(design, sizes):
    """The core is the bounding box of the rows."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design['rows']:
        if site not in sizes:
            raise CheckError('site %s is not in the LEF files' % site)
        width, height = sizes[site]
        dbu = design['dbu']
        length = (count_x - 1) * step_x + int(round(width * dbu)) if count_x > 1 else int(round(width * dbu))
        boxes.append((x, y, x + length, y + max(1, count_y) * int(round(height * dbu))))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(design, sizes, core):
    area = 0.0
    skipped = 0
    for name, master in design['components']:
        if PHYSICAL_ONLY.match(master):
            skipped += 1
            continue
        if master not in sizes:
            raise CheckError('master %s of %s is not in the LEF files' % (master, name))
        width, height = sizes[master]
        area += width * height
    dbu = float(design['dbu'])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return 100.0 * area / core_area, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help='final layout')
    parser.add_argument('--floorplan-def', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef'))
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print('outline: %s  %s' % ('pass' if condition else 'FAIL', text))
        if not condition:
            failures.append(text)

    try:
        for path in (args.def_path, args.floorplan_def, args.settings):
            if not os.path.isfile(path):
                raise CheckError('no file %s' % path)
        settings = read_settings(args.settings)
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, '*.lef')))
        if not lefs:
            raise CheckError('no LEF files in %s' % args.lef_dir)
        sizes = read_lef_sizes(lefs)
        aspect = float(settings['core_aspect'])
        margin = float(settings['core_margin'])
        target = 100.0 * float(settings['core_utilization'])

        final = read_def(args.def_path)
        start = read_def(args.floorplan_def)
        dbu = final['dbu']
        die = final['die']
        core = core_of(final, sizes)
        die_length = (die[2] - die[0]) / dbu
        die_height = (die[3] - die[1]) / dbu
        core_length = (core[2] - core[0]) / dbu
        core_height = (core[3] - core[1]) / dbu
        print('outline: die %.3f x %.3f um, core %.3f x %.3f um' % (die_length, die_height, core_length, core_height))
        margins = [(core[0] - die[0]) / dbu, (core[1] - die[1]) / dbu, (die[2] - core[2]) / dbu, (die[3] - core[3]) / dbu]
        print('outline: margins west %.3f, south %.3f, east %.3f, north %.3f um (settings %.3f)' % tuple(margins + [margin]))

        # Length against height
        ratio = core_length / core_height
        check(abs(ratio - aspect) <= ASPECT_TOLERANCE * aspect,
              'core length %.3f times its height (specification %.1f, within %.0f%%)' % (ratio, aspect, 100 * ASPECT_TOLERANCE))
        die_ratio = die_length / die_height
        print('outline: die length %.3f times its height' % die_ratio)

        # Die from the settings and the floorplan
        check(all(abs(m - margin) < 0.5 / dbu + 1e-9 for m in margins), 'core margin equals the settings on every side')
        check(start['die'] == die, 'die equals the floorplan die %s' % (start['die'],))
        check(core_of(start, sizes) == core, 'core equals the floorplan core')
        if 'die_area' in settings:
            fixed = [float(v) for v in settings['die_area'].split()]
            check([round(v * dbu) for v in fixed] == die, 'die equals the settings die_area %s' % settings['die_area'])

        # Starting and final utilization
        start_pct, _ = utilization(start, sizes, core_of(start, sizes))
        check(abs(start_pct - target) <= UTILIZATION_TOLERANCE,
              'starting utilization %.1f%% (specification %.0f%%, within %.0f points)' % (start_pct, target, UTILIZATION_TOLERANCE))
        final_pct, skipped = utilization(final, sizes, core)
        print('outline: final utilization %.1f%% (%d cells, %d fill and decap cells left out)'
              % (final_pct, len(final['components']) - skipped, skipped))
    except (CheckError, OSError, ValueError) as error:
        print('outline: FAIL, %s' % error)
        sys.exit(1)

    if failures:
        print('outline: FAIL, %d of the checks above missed' % len(failures))
        sys.exit(1)
    print('outline: PASS')


if __name__ == '__main__':
    main()
