"""Copy a DEF with one point of the first routed net outside a list moved up by one unit."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('def_file')
parser.add_argument('out')
parser.add_argument('--nets', required=True, help='nets that are left alone, one a line')
arguments = parser.parse_args()

listed = {line.strip() for line in open(arguments.nets) if line.strip()}
text = open(arguments.def_file).read()
section = re.search(r'^NETS \d+ ;$', text, re.M)
if not section:
    sys.exit(f'{arguments.def_file}: no NETS section')

point = re.compile(r'^(\s+(?:\+ ROUTED|NEW) M\d+ \( -?\d+ )(-?\d+)( \))', re.M)
for net in re.finditer(r'^    - (\S+) .*?;\n', text[section.end():], re.M | re.S):
    if net.group(1) in listed:
        continue
    body = net.group(0)
    found = point.search(body)
    if not found:
        continue
    start = section.end() + net.start()
    moved = body[:found.start(2)] + str(int(found.group(2)) + 1) + body[found.end(2):]
    open(arguments.out, 'w').write(text[:start] + moved + text[start + len(body):])
    print(f'{net.group(1)}: {found.group(0).strip()} moved up by one unit')
    break
else:
    sys.exit(f'{arguments.def_file}: no routed net outside the list')
