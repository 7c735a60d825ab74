# ==============================================================================
# flat_load.tcl  flat netlist of both levels with parasitics and SDC
# ==============================================================================
# Sourced by flat_timing.tcl and clocks.tcl in an sta session that loads one
# corner. Every problem ends the session with a FAIL line from own_fail.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    own_fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} { own_fail "$path is missing" }
  return $path
}

set corner      [setting OWN_CORNER]
set mode        [setting OWN_MODE]
set top_out     [setting OWN_TOP_OUT]
set station_out [setting OWN_STATION_OUT]
set root        [setting OWN_ROOT]
set dry_run     [expr {[info exists ::env(OWN_DRY_RUN)] && $::env(OWN_DRY_RUN) eq "1"}]

set top_netlist     [need_file $top_out/layout/final.v]
set station_netlist [need_file $station_out/layout/final.v]
set top_spef        [need_file $top_out/parasitics/$corner.spef]
set station_spef    [need_file $station_out/parasitics/$corner.spef]
set cell_lib        [need_file [setting OWN_CELL_LIB_DIR]/sky130_fd_sc_hd__$corner.lib]
set sram_lib        [need_file [setting OWN_SRAM_LIB]]
set sdc             [need_file $root/[setting OWN_SDC]]

# A dry run reads parasitics that dry_inputs.tcl estimated. Real inputs must
# not carry its stamp, and dry ones must.
foreach out [list $top_out $station_out] {
  set estimated [file exists $out/ESTIMATED]
  if {$estimated && !$dry_run} { own_fail "$out holds estimated parasitics, which only a dry run may read" }
  if {!$estimated && $dry_run} { own_fail "$out holds no estimated parasitics, so a dry run would pass for a real one" }
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $sram_lib

read_verilog $top_netlist
read_verilog $station_netlist
if {![link_design spc_top]} { own_fail "spc_top does not link" }

# The partitions must link as netlist modules, never as Liberty cells
set partitions {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[[$inst cell] name] eq "spc_station"} {
    if {[$inst is_leaf]} { own_fail "[sta::get_full_name $inst] is a leaf cell, not the partition's netlist" }
    lappend partitions [sta::get_full_name $inst]
  }
}
$iterator finish
set partitions [lsort $partitions]
set expected [setting OWN_PARTITIONS]
if {[llength $partitions] != $expected} {
  own_fail "found [llength $partitions] spc_station instances ($partitions), expected $expected"
}

# Every leaf needs a Liberty cell, else it would time as a black box
set black_boxes 0
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  if {[$inst liberty_cell] eq "NULL"} { incr black_boxes }
}
if {$black_boxes} { own_fail "$black_boxes leaf instances have no Liberty cell" }

# ------------------------------------------------------------------------------
# Parasitics, the partition's once per instance
# ------------------------------------------------------------------------------
# signoff writes a divider of | where flat names hold a slash. The reader maps
# the file's divider to the netlist's, so the path divider stays at /.

if {![read_spef $top_spef]} { own_fail "read_spef failed on $top_spef" }
foreach partition $partitions {
  if {![read_spef -path $partition $station_spef]} { own_fail "read_spef failed on $station_spef" }
}

# Drivers left without parasitics count unless their output is open or tied
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} { own_fail "unparsed line of report_parasitic_annotation: $line" }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {![llength $port]} { own_fail "report_parasitic_annotation names $name, which is no pin" }
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  own_fail "[llength $unannotated] drivers have no parasitics, [lindex $unannotated 0] first"
}

# ------------------------------------------------------------------------------
# Constraints, clocks propagated
# ------------------------------------------------------------------------------

set ::SIGNOFF_MODE       $mode
set ::SIGNOFF_CORNER     $corner
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1

# Port delays count from the mean arrival over the registers of both levels,
# SRAMs included, where the top's own sign-off counts its own registers only.
# Paths from and to ports can differ from that run by the shift.
set here [pwd]
cd $root
read_sdc $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------
# A pin or instance belongs to the partition whose instance name starts it,
# else to the top.

proc side_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} { return $partition }
  }
  return top
}
