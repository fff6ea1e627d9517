"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    text, declared = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){port}\s*;", rf"wire \1{port};", text)
    if not declared:
        sys.exit(f"{source}: no output port {port}")
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

open(target, "w").write(text)
