# ==============================================================================
# chip_select_break.tcl  drives one SRAM csb0 from a scan flop
# ==============================================================================
# The first SRAM in the netlist gets the output of the middle scan flop on
# its csb0, so the chip select toggles with the shifted data.

lassign $argv source target master

set file [open $source]
set text [read $file]
close $file

# SRAM pin
if {![regexp -indices "$master\\s+(\\\\\\S+ |\\w+)" $text -> name]} {
  puts "chip_select_break: $source has no instance of $master"
  exit 1
}
set instance [string trim [string range $text {*}$name]]
set instance [string range $instance [string equal [string index $instance 0] "\\"] end]
set start [lindex $name 1]
set stop  [string first ";" $text $start]
if {![regexp -indices -start $start {\.csb0\(([^()]*)\)} $text -> pin] || [lindex $pin 0] > $stop} {
  puts "chip_select_break: csb0 of $instance is not connected"
  exit 1
}
set old_net [string trim [string range $text {*}$pin]]

# Scan flop output
set flops [regexp -all -indices -inline {sky130_fd_sc_hd__sdf\w*\s} $text]
if {![llength $flops]} {
  puts "chip_select_break: $source has no scan flop"
  exit 1
}
set new_net ""
for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops]} {incr index} {
  set flop_start [lindex $flops $index 0]
  set flop_stop  [string first ";" $text $flop_start]
  set body [string range $text $flop_start $flop_stop]
  if {[regexp {^\S+\s+(\S+)} $body -> flop] && [regexp {\.Q\(([^()]+)\)} $body -> new_net]} break
  set new_net ""
}
if {[string trim $new_net] eq ""} {
  puts "chip_select_break: no scan flop with a connected Q after the middle of $source"
  exit 1
}

set text [string replace $text {*}$pin $new_net]

set file [open $target w]
puts -nonewline $file $text
close $file

puts "chip_select_break: csb0 of $instance moved from $old_net to [string trim $new_net] (Q of $flop)"
