include = "signoff/spc_station.limits.toml"
design  = "designs/spc_station.json"

[files]
synth = "build/spc_station/results/1_2_yosys.v"
odb   = "build/spc_station/results/6_final.odb"
gds   = "build/spc_station/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spc_station.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_station.sdc"]
