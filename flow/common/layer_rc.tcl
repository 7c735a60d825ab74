# ==============================================================================
# layer_rc.tcl  per-layer parasitics of the flow's estimates, per corner
# ==============================================================================
# The platform's values are correlated to typical extraction. Sign-off
# extracts the slow corner with the kit's maximum rules and the fast one
# with its minimum rules. On the nets of run station_16 above 20 fF, the
# extracted wire capacitance was a median 1.22 times the estimate from the
# global route at ss_100C_1v60 (10th to 90th percentile 1.02 to 1.37), 1.10
# at tt_025C_1v80 and 0.97 at ff_n40C_1v95, while the resistance agreed
# (median ratio 1.00). The repair after global routing then read -0.053 ns
# where sign-off read -0.865 ns. Each corner's capacitance is scaled here
# by its ratio (fast a little lower, which keeps hold pessimistic); the
# resistances are the platform's. The top's wires gave 1.18, 1.08 and 0.96
# (run top_17), which its configuration sets in LAYER_RC_SCALE. A corner
# that is not loaded is skipped.

set layer_rc_platform {
  li1  1.499e-04   7.176e-02
  met1 1.72375e-04 8.929e-04
  met2 1.36233e-04 8.929e-04
  met3 2.14962e-04 1.567e-04
  met4 1.48128e-04 1.567e-04
  met5 1.54087e-04 1.781e-05
}
set layer_rc_scale {slow 1.22 typ 1.10 fast 0.95}
if {[info exists ::env(LAYER_RC_SCALE)] && $::env(LAYER_RC_SCALE) ne ""} {
  set layer_rc_scale $::env(LAYER_RC_SCALE)
}

set layer_rc_scenes [sta::scenes]
foreach {layer cap res} $layer_rc_platform {
  set_layer_rc -layer $layer -capacitance $cap -resistance $res
  foreach {corner scale} $layer_rc_scale {
    if {$corner ni $layer_rc_scenes} continue
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res -corner $corner
  }
}

set_layer_rc -via mcon -resistance 9.249146E-3
set_layer_rc -via via  -resistance 4.5E-3
set_layer_rc -via via2 -resistance 3.368786E-3
set_layer_rc -via via3 -resistance 0.376635E-3
set_layer_rc -via via4 -resistance 0.00580E-3

set_wire_rc -signal -layer met1
set_wire_rc -clock -layer met3
foreach corner [dict keys $layer_rc_scale] {
  if {$corner ni $layer_rc_scenes} continue
  set_wire_rc -signal -layer met1 -corner $corner
  set_wire_rc -clock -layer met3 -corner $corner
}
