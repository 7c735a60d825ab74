# ==============================================================================
# scan_queries.tcl  netlist queries for scan stitching and its check
# ==============================================================================

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return [list none {}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc master_kind {master} {
  set name [$master getName]
  if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $name]} { return buffer }
  if {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $name]} { return inverter }
  if {[$master findMTerm GCLK] ne "NULL"} { return clock_gate }
  if {[regexp {__conb_\d+$} $name]} { return tie }
  return other
}

# The clock pin and its active edge
proc clock_pin {inst} {
  foreach pin {CLK GATE_N GATE CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [list $pin [expr {$pin in {CLK_N GATE} ? "fall" : "rise"}]] }
  }
  return {}
}

# Clock tree of a register: the port or cell output that roots its clock
# net, through buffers, inverters and clock gates, with the active edge.
proc clock_tree {inst} {
  lassign [clock_pin $inst] pin edge
  set net [pin_net $inst $pin]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return "$driver/$edge" }
    if {$kind eq "none"} { return "open/$edge" }
    set cell [$driver getInst]
    switch [master_kind [$cell getMaster]] {
      buffer     { set net [pin_net $cell A] }
      inverter   { set net [pin_net $cell A]; set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
      clock_gate { set net [pin_net $cell CLK] }
      default    { return "[$cell getName]/$edge" }
    }
  }
  return "open/$edge"
}

# What drives a data net, through buffers: a scan flop, a tie cell or a port
proc data_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list port $driver] }
    if {$kind ne "cell"} { return {} }
    set cell [$driver getInst]
    set cell_kind [master_kind [$cell getMaster]]
    if {$cell_kind eq "buffer"} {
      set net [pin_net $cell A]
      continue
    }
    if {$cell_kind eq "tie"} { return [list tie $cell] }
    if {[$cell findITerm SCD] ne "NULL"} { return [list flop $cell] }
    return {}
  }
  return {}
}

# A port that reaches an asynchronous set or reset pin, through buffers
proc asynchronous_port {block name} {
  set nets [list [[$block findBTerm $name] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { return 1 }
      set cell [$iterm getInst]
      if {[master_kind [$cell getMaster]] eq "buffer"} { lappend nets [pin_net $cell X] }
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# A synchronizer's first stage samples a register of another clock tree, an
# asynchronous port, or a constant (a reset synchronizer).
proc is_first_stage {inst} {
  lassign [data_source [pin_net $inst D]] kind source
  switch $kind {
    tie     { return 1 }
    flop    { return [expr {[clock_tree $source] ne [clock_tree $inst]}] }
    port    { return [asynchronous_port [$inst getBlock] $source] }
    default { return 0 }
  }
}
