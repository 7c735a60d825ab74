# ==============================================================================
# post_cts.tcl  timing repair against the built tree
# ==============================================================================
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before the repair. The flow has unset SDC_FILE by now.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# The tree builder gives a gated clock of a few spread registers one or two
# leaf buffers, whose wires then run up to a millimetre: 2,489 clock pins
# of the placed partition of run station_16 slewed over 150 ps at
# tt_025C_1v80, each behind such a leaf. Where CLOCK_MAX_WIRE_LENGTH is
# set, clock wires longer than that get buffers, but only on leaf nets:
# buffers above the leaves unbalance the tree (0.601 ns of port skew in
# run station_17), so each one whose fan-out reaches a clock buffer,
# inverter or gate is taken out again by joining its loads to its input.
# repair_clock_nets has no net filter, stops on a dont_touch net
# (RSZ-3006), and remove_buffers took out every buffer of the design.

proc clock_tree_cell {inst} {
  expr {[string match {*__clk*} [[$inst getMaster] getName]] || [string match {*dlclkp*} [[$inst getMaster] getName]]}
}

proc reaches_tree {inst added} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {[clock_tree_cell $next]} { return 1 }
      if {[dict exists $added [$next getName]] && [reaches_tree $next $added]} { return 1 }
    }
  }
  return 0
}

if {[info exists ::env(CLOCK_MAX_WIRE_LENGTH)] && $::env(CLOCK_MAX_WIRE_LENGTH) ne ""} {
  set block  [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

  repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)

  set added [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set added [$inst getName] $inst }
  }
  set above {}
  dict for {name inst} $added {
    if {[reaches_tree $inst $added]} { lappend above $inst }
  }
  foreach inst $above {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]}  { set input  [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set loads {}
    foreach iterm [$output getITerms] { if {[$iterm getInst] ne $inst} { lappend loads $iterm } }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }
  puts "post_cts: [dict size $added] clock wire buffers, [llength $above] above the leaves taken out"
  estimate_parasitics -placement
}

# Leaf nets whose registers still slew too slowly are split in two
if {[info exists ::env(CLOCK_LEAF_SLEW)] && $::env(CLOCK_LEAF_SLEW) ne ""} {
  source [file join [file dirname [info script]] split_clock_leaves.tcl]
}

# Port registers that the tree clocks early are held back by delay cells
source [file join [file dirname [info script]] port_register_skew.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
