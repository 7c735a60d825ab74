#!/usr/bin/env python3
# ------------------------------------------------------------------
# station_stub.py : port-only stub of spc_station for top synthesis
# ------------------------------------------------------------------
import re
import sys

source = open(sys.argv[1]).read()
source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
source = re.sub(r"//[^\n]*", "", source)

header = re.search(r"module\s+spc_station\s*\((.*?)\);", source, re.S)
if header is None:
    sys.exit("station_stub.py: no spc_station header in " + sys.argv[1])

ports = []
for declaration in header.group(1).split(","):
    declaration = " ".join(declaration.split()).replace("logic ", "")
    if declaration:
        ports.append("  " + declaration)

with open(sys.argv[2], "w") as stub:
    stub.write("(* blackbox *)\nmodule spc_station (\n")
    stub.write(",\n".join(ports))
    stub.write("\n);\nendmodule\n")
