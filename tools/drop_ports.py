#!/usr/bin/env python3
"""Drop output ports from a flat netlist for the equivalence check."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Remove the names from the module header
def header(match):
    ports = [port.strip() for port in match.group(2).split(',')]
    kept = [port for port in ports if port.split('[')[0].strip('\\ ') not in names]
    return match.group(1) + ', '.join(kept) + match.group(3)

text = re.sub(r'(module\s+\w+\s*\()([^;]*?)(\)\s*;)', header, text, count=1, flags=re.S)

# Turn their declarations into wires, so that the drivers stay connected
for name in names:
    text = re.sub(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)' % re.escape(name), r'\1wire\2', text, flags=re.M)
sys.stdout.write(text)
print('dropped ports: %s' % ' '.join(sorted(names)), file=sys.stderr)
