#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_ports.py  Netlist copy without the named output ports
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Top module only
start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
if not start:
    sys.exit(f"strip_ports.py: no module {args.top} in {args.netlist}")
end = text.find("endmodule", start.end())
header_end = text.find(");", start.end())
if end < 0 or header_end < 0 or header_end > end:
    sys.exit(f"strip_ports.py: module {args.top} is not closed")

# The port list loses each name, and its declaration becomes a wire that
# keeps the driver inside.
header = text[start.end():header_end]
names = [name.strip() for name in header.split(",") if name.strip()]
body = text[header_end + 2:end]
for port in args.port:
    if port not in names:
        sys.exit(f"strip_ports.py: {args.top} has no port {port}")
    names.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2%s;" % port, body)
    if count != 1:
        sys.exit(f"strip_ports.py: {port} is declared {count} times as an output")

header = ",\n    ".join(names)
copy = text[:start.end()] + header + ");" + body + text[end:]
open(args.copy, "w").write(copy)
print(f"strip_ports.py: {args.top} without {', '.join(args.port)}")
