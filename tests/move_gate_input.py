"""Copy a netlist with one gate's first input moved onto the net of its second."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('netlist')
parser.add_argument('out')
parser.add_argument('--unit', required=True, help='instance names that start with this unit')
arguments = parser.parse_args()

text = open(arguments.netlist).read()
gate = re.compile(
    r'^ ((?:AND|NAND|OR|NOR|XOR|XNOR)2\w*) (\\' + re.escape(arguments.unit) + r'\.\S+)\s+\(\.A\((\S+ ?)\),\n\s+\.B\((\S+ ?)\),',
    re.MULTILINE)
for match in gate.finditer(text):
    if match.group(3).strip() != match.group(4).strip():
        break
else:
    sys.exit(f'{arguments.netlist}: no two-input gate with distinct inputs in {arguments.unit}')

start, end = match.span(3)
open(arguments.out, 'w').write(text[:start] + match.group(4) + text[end:])
print(f'{match.group(2)} ({match.group(1)}): A moved from {match.group(3).strip()} to {match.group(4).strip()}')
