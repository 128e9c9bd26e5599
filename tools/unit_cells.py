#!/usr/bin/env python3
"""Cell count and area of each unit from a synthesis log with the modules kept."""
import re
import sys

units = {}
module = None
for line in open(sys.argv[1]):
    found = re.match(r"\s*=== (\S+) ===", line)
    if found:
        module = found.group(1).lstrip('\\')
        continue
    found = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
    if found and module:
        units[module] = [int(found.group(1)), float(found.group(2))]
if not units:
    sys.exit('unit_cells: no module table in %s' % sys.argv[1])
print('%-28s %8s %12s' % ('module', 'cells', 'area_um2'))
for name in sorted(units):
    cells, area = units[name]
    print('%-28s %8d %12.1f' % (name, cells, area))
