#!/usr/bin/env python3
# ==============================================================================
# views_stand_ins.py  small stand-in run for the hand-off views script
# ==============================================================================
# Writes results, partition views and both sign-off outputs in the layouts
# that write_views.py reads, with report.json hashes that match. With
# "bare" the partition abstract's input pins lose their antenna values.
import hashlib
import json
import os
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("good", "bare"):
    sys.exit("usage: views_stand_ins.py FOLDER good|bare")
folder, kind = sys.argv[1], sys.argv[2]
corners = {"slow": (100.0, 1.60), "typ": (25.0, 1.80), "fast": (-40.0, 1.95)}
spef_corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return hashlib.sha256(text.encode()).hexdigest()


# Partition
inputs = {"spc_station": {}, "spc_top": {}}
for level in inputs:
    for name in ("6_final.odb", "6_final.gds"):
        inputs[level][f"build/{level}/results/{name}"] = write(f"{folder}/{level}/results/{name}", f"{level} {name}\n")

antenna = "" if kind == "bare" else "    ANTENNAGATEAREA 0.06 ;\n"
pins = "".join(f"  PIN {name}\n    DIRECTION INPUT ;\n{antenna}    USE SIGNAL ;\n  END {name}\n" for name in ("clk", "rst_n"))
write(f"{folder}/spc_station/views/spc_station.lef",
      f"VERSION 5.8 ;\nMACRO spc_station\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\n{pins}END spc_station\nEND LIBRARY\n")
top_reads = {"build/spc_station/results/6_final.gds": inputs["spc_station"]["build/spc_station/results/6_final.gds"]}
for role, (temperature, voltage) in corners.items():
    top_reads[f"build/spc_station/views/spc_station_{role}.lib"] = write(
        f"{folder}/spc_station/views/spc_station_{role}.lib",
        f"library (spc_station) {{\n  nom_temperature : {temperature};\n  nom_voltage : {voltage:.2f};\n}}\n")
inputs["spc_top"].update(top_reads)

# Sign-off outputs
for level in inputs:
    out = f"{folder}/signoff/{level}"
    write(f"{out}/layout/final.v", f"module {level} ();\nendmodule\n")
    write(f"{out}/layout/final.pg.v", f"module {level} ();\nendmodule\n")
    for corner in spef_corners:
        write(f"{out}/parasitics/{corner}.spef", f'*SPEF "IEEE 1481-1998"\n*DESIGN "{level}"\n')
    write(f"{out}/report.json", json.dumps({"name": level, "verdict": "OPEN", "inputs": inputs[level]}, indent=1))
