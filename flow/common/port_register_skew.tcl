# ==============================================================================
# port_register_skew.tcl  early port registers of the main clock held back
# ==============================================================================
# Port budgets count from the mean clock arrival of the registers at the
# ports, and sign-off allows each of them 0.3 ns (partition) or 0.5 ns (top)
# from that mean. The tree builder balances gated branches coarsely: in run
# station_25 three scan-chain ends in the event counters, behind their clock
# gate, arrived at 3.58 ns against a mean of 4.38 ns at ss_100C_1v60.
# Sourced after the tree, with the SDC read and placement parasitics
# estimated, this finds the registers that feed an output or are fed by a
# data, ring or scan input, takes their mean arrival of clk at the slow
# corner, and puts every leaf net's registers that arrive more than
# PORT_SKEW_WINDOW (0.2 ns) early behind one clock delay cell, chosen for
# the shortfall, placed at their centre. Late registers are left alone. The
# tree builder ignores set_clock_latency on pins, so delay cells are the
# way to useful skew here.

set port_skew_window [expr {[info exists ::env(PORT_SKEW_WINDOW)] ? $::env(PORT_SKEW_WINDOW) : 0.2}]
set port_skew_block  [ord::get_db_block]

proc port_register_arrivals {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
  set arrivals [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [$inst getName]
    if {[dict exists $arrivals $name] || ![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$clocks ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    dict set arrivals $name $arrival
  }
  return $arrivals
}

proc port_skew_summary {arrivals} {
  set values [dict values $arrivals]
  if {![llength $values]} { return [list 0 0 0 0] }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  set worst 0.0
  foreach value $values { set worst [expr {max($worst, abs($value - $mean))}] }
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] $worst]
}

set port_arrivals [port_register_arrivals]
lassign [port_skew_summary $port_arrivals] port_count port_mean port_earliest port_worst
if {!$port_count} {
  utl::error FLW 980 "port_register_skew: no register of clk at a port"
}
utl::info FLW 981 [format "port_register_skew: %d port registers, mean arrival %.3f ns, earliest %.3f, worst distance %.3f ns" \
  $port_count $port_mean $port_earliest $port_worst]

# Leaf nets and their early registers
set early [dict create]
dict for {name arrival} $port_arrivals {
  set shortfall [expr {$port_mean - $arrival}]
  if {$shortfall <= $port_skew_window} continue
  set inst [$port_skew_block findInst $name]
  set clock_pin [$inst findITerm CLK]
  dict lappend early [[$clock_pin getNet] getName] [list $clock_pin $shortfall]
}

# Delay cells from the least to the most delay. Each group is timed with
# every one in turn and keeps the one that brings its latest register
# nearest the mean without passing it by more than the window; the delay
# of a cell depends on its load and wire, so none is chosen from a table.
set delay_cells {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc port_group_arrivals {entries} {
  set arrivals {}
  foreach entry $entries {
    set pin [lindex $entry 2]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

set index 0
dict for {leaf entries} $early {
  set shortfall 0.0
  set x 0
  set y 0
  foreach entry $entries {
    lassign $entry pin need
    set shortfall [expr {max($shortfall, $need)}]
    set location [[$pin getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  while {[$port_skew_block findInst "port_clock_delay_$index"] ne "NULL"} { incr index }
  set delay [odb::dbInst_create $port_skew_block [[ord::get_db] findMaster [lindex $delay_cells 0]] "port_clock_delay_$index"]
  set net [odb::dbNet_create $port_skew_block "port_clock_$index"]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$port_skew_block findNet $leaf]
  [$delay findITerm X] connect $net
  set timed {}
  foreach entry $entries {
    set pin [lindex $entry 0]
    $pin disconnect
    $pin connect $net
    set inst [$pin getInst]
    lappend timed [list $pin [lindex $entry 1] [get_pins [get_full_name [get_cells -quiet [$inst getName]]]/CLK]]
  }
  $delay setLocation [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set best ""
  set best_distance 1e9
  foreach name $delay_cells {
    $delay swapMaster [[ord::get_db] findMaster $name]
    set arrivals [port_group_arrivals $timed]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set distance [expr {max(abs($latest - $port_mean), abs($earliest - $port_mean))}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  utl::info FLW 982 [format "port_register_skew: %d registers on %s behind %s, %.3f ns early, %.3f ns from the mean after it" \
    [llength $entries] $leaf $best $shortfall $best_distance]
  incr index
}

if {[dict size $early]} {
  global_connect
  estimate_parasitics -placement
  lassign [port_skew_summary [port_register_arrivals]] port_count port_mean port_earliest port_worst
  utl::info FLW 983 [format "port_register_skew: after %d delay cells, mean arrival %.3f ns, earliest %.3f, worst distance %.3f ns" \
    [dict size $early] $port_mean $port_earliest $port_worst]
}
