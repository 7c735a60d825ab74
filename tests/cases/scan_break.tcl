# ==============================================================================
# scan_break.tcl  ties one scan data input low in a netlist copy
# ==============================================================================
# The flop in the middle of the netlist's SCD list loses its chain input, so
# every chain check downstream of it must fail.

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set pins [regexp -all -indices -inline {\.SCD\(([^()]*)\)} $text]
if {![llength $pins]} {
  puts "scan_break: $source has no SCD pin"
  exit 1
}

lassign [lindex $pins [expr {[llength $pins] / 4 * 2 + 1}]] start end
set net [string trim [string range $text $start $end]]
set text [string replace $text $start $end "1'b0"]

set file [open $target w]
puts -nonewline $file $text
close $file

puts "scan_break: one SCD pin moved from $net to 1'b0 in $target"
