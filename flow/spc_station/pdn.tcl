# ==============================================================================
# pdn.tcl  station power grid, met1 rails and met4 straps
# ==============================================================================
# The met4 straps are the block's supply pins. The top joins them from its
# met5 straps in a macro grid, so the partition routes up to met4 only.

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name station -pins met4
add_pdn_stripe  -grid station -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid station -layer met4 -width 1.60 -pitch 54.40 -offset 13.60
add_pdn_connect -grid station -layers {met1 met4}
