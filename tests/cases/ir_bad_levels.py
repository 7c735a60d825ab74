#!/usr/bin/env python3
# ==============================================================================
# ir_bad_levels.py  sign-off IR folders that the drop summary must fail
# ==============================================================================
# over:   the top drops 2.4% and the partition 0.8% on VDD, 3.2% together
# unread: the top's VDD report stops before its figures
import os
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("over", "unread"):
    sys.exit("usage: ir_bad_levels.py FOLDER over|unread")
folder, kind = sys.argv[1], sys.argv[2]
volts = 1.8


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def rail(level, net, drop):
    ground = net == "VSS"
    here = os.path.join(folder, level, "ir")
    write(f"{here}/{net}.tcl", f'namespace eval ::so {{}}\nset ::so::net "{net}"\nset ::so::volts "{volts}"\n')

    worst = drop if ground else volts - drop
    nodes = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    nodes.append(f"tap_1,{'VGND' if ground else 'VPWR'},li1,10.0000,10.0000,{(0.0 if ground else volts):.6f}")
    nodes.append(f"tap_2,{'VGND' if ground else 'VPWR'},li1,20.0000,20.0000,{worst:.6f}")
    write(f"{here}/{net}.voltage.csv", "\n".join(nodes) + "\n")

    report = ["########## IR report #################", f"Net              : {net}",
              f"Supply voltage   : {0.0 if ground else volts:.2e} V"]
    if not (kind == "unread" and level == "spc_top" and net == "VDD"):
        report += [f"Worstcase IR drop: {drop:.2e} V", f"Percentage drop  : {100 * drop / volts:.2f} %"]
    report += ["######################################", "SCRIPT FINISHED"]
    write(f"{here}/{net}.log", "\n".join(report) + "\n")


for net in ("VDD", "VSS"):
    rail("spc_top", net, (0.024 if net == "VDD" else 0.010) * volts)
    rail("spc_station", net, (0.008 if net == "VDD" else 0.002) * volts)
