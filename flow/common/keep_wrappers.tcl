# ==============================================================================
# keep_wrappers.tcl  keeps clock-gate and synchronizer wrappers
# ==============================================================================
# Clock gates and clock muxes instantiate library cells, and the modules in
# KEEP_WRAPPERS are synchronizers. Their hierarchy is kept, with every copy
# that the frontend derives for a parameter or an instance, so that no
# optimisation merges a synchronizer stage with a like register elsewhere or
# restructures a clock path.

set with_cells [tee -q -s result.string select -list-mod */t:sky130_fd_sc_hd__* %m]
set named      [expr {[info exists ::env(KEEP_WRAPPERS)] ? $::env(KEEP_WRAPPERS) : {}}]

foreach module [tee -q -s result.string select -list-mod *] {
  set base $module
  regexp {^\$paramod[^\\]*\\([^\\]+)} $module -> base
  regexp {^([^$]+)\$} $module -> base
  if {$module ni $with_cells && $base ni $named} continue
  puts "keep_wrappers: keeping $module"
  setattr -mod -set keep_hierarchy 1 $module
  setattr -set keep 1 $module/t:sky130_fd_sc_hd__*
}
