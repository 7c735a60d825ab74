#!/usr/bin/env bash
# ------------------------------------------------------------------
# top_netlist.sh : top netlist with a black-box partition
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/early
mkdir -p "$out"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The partition is hardened, so the top sees its ports only
python3 scripts/early/station_stub.py rtl/station/spc_station.sv "$out/spc_station_stub.v"
top_files=$(grep -Ev '^\s*(#|//|$)' rtl/top.f | grep -v '/spc_station\.sv$' | tr '\n' ' ')

cat > "$out/top.ys" <<YOSYS
read_liberty -lib $liberty
read_liberty -lib $sram_lib
read_verilog -sv $out/spc_station_stub.v
read_slang $top_files --top spc_top
hierarchy -top spc_top
synth -top spc_top
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean
stat
write_verilog -noattr $out/spc_top.v
YOSYS

yosys -q -l "$out/top.log" "$out/top.ys"
test -s "$out/spc_top.v"
