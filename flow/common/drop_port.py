import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()
header, separator, body = text.partition(');')
if not separator:
    sys.exit(f"{netlist}: no module header")

# the port leaves the header and stays as a wire
header, count = re.subn(rf',\s*{re.escape(port)}\b', '', header, count=1)
body, declarations = re.subn(rf'\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;', rf'wire\1 {port};', body, count=1)
if count != 1 or declarations != 1:
    sys.exit(f"{netlist}: output {port} not found")
open(out, 'w').write(header + separator + body)
