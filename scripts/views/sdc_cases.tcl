#!/usr/bin/env tclsh
# ==============================================================================
# sdc_cases.tcl  case analysis and sourced files of one SDC
# ==============================================================================
# Evaluates the SDC in a bare tclsh, so that it sees no mode from the
# environment, and prints one line per case analysis and per sourced file.
# Every other SDC command is accepted and ignored.

if {$argc != 1} {
  puts stderr "usage: sdc_cases.tcl FILE.sdc"
  exit 2
}

proc unknown {args} { return {} }

proc get_ports {args} { return [lindex $args end] }
proc get_pins  {args} { return [lindex $args end] }

proc set_case_analysis {value objects} {
  foreach object $objects { puts "case $object $value" }
}

# The budgets' helper comes from the sign-off installation. Before the clock
# tree it gives the clock alone, which is all that this evaluation needs.
proc at_mean_arrival {clock} { return [list -clock $clock] }

rename source tcl_source
proc source {path} { puts "source $path" }

if {[catch {tcl_source [lindex $argv 0]} message]} {
  puts stderr "sdc_cases.tcl: [lindex $argv 0]: $message"
  exit 1
}
