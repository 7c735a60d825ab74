include = "signoff/spc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/spc_top/results/1_2_yosys.v"
odb   = "build/spc_top/results/6_final.odb"
gds   = "build/spc_top/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_top.sdc"]
