#!/usr/bin/env python3
# Netlist copy without some top outputs

import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

# Find the top module
module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"remove_ports: no module {top} in {source}")
names, body = module.group(1), module.group(2)

# Drop each port from the header and make it a wire
for port in ports:
    listed = [name.strip() for name in names.split(",")]
    if port not in listed:
        sys.exit(f"remove_ports: {top} has no port {port}")
    names = ", ".join(name for name in listed if name != port)
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body)
    if count != 1:
        sys.exit(f"remove_ports: {port} is no plain output of {top}")
    print(f"remove_ports: {port} removed from {top}")

with open(target, "w") as copy:
    copy.write(text[:module.start(1)] + names + ");" + body + text[module.end(2):])
