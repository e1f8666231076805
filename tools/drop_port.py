#!/usr/bin/env python3
"""Turn a port of a flat gate netlist into an inner wire, for an equivalence
check that must not compare it. Reads the netlist on stdin."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output {port} in the netlist")
sys.stdout.write(text)
