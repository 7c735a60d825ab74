# ==============================================================================
# fourstate_break.tcl  leaves one reset pin open in a netlist copy
# ==============================================================================
# The first flop of the first reset synchronizer loses its RESET_B, so the
# domain behind it never leaves X and the four-state check must fail.

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# A hierarchical netlist has the synchronizer as a module, a flat one as
# instances named after it
set start 0
if {[regexp -indices {\nmodule [^(]*spc_reset_sync} $text found]} {
  set start [lindex $found 0]
} elseif {[regexp -indices {\\u_reset_sync/stage_1\$\S*\s+\(} $text found]} {
  set start [lindex $found 0]
}
if {![regexp -indices -start $start {\.RESET_B\(([^()]*)\)} $text -> pin]} {
  puts "fourstate_break: $source has no RESET_B pin"
  exit 1
}

lassign $pin first last
set net [string trim [string range $text $first $last]]
set text [string replace $text $first $last ""]

set file [open $target w]
puts -nonewline $file $text
close $file

puts "fourstate_break: RESET_B on $net left open in $target"
