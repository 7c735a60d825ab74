# ==============================================================================
# report_paths.tcl  worst paths of a placed database, mode func
# ==============================================================================

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FLOW_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(REPORT_DIR)

# Summary
set summary [open $::env(REPORT_DIR)/summary.txt w]
set setup_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_slack  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts $summary [format "setup WNS  %8.3f ns" $setup_slack]
puts $summary [format "setup TNS  %8.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS   %8.3f ns (ideal clocks)" $hold_slack]
set violations 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] { incr violations }
puts $summary [format "setup violations %d endpoints" $violations]
close $summary

# Full worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 \
  > $::env(REPORT_DIR)/paths.txt

# The station unit that holds a pin: the first level of kept hierarchy
proc unit_of {pin} {
  if {[regexp {^([^/]+)/.*/} $pin -> unit]} { return $unit }
  return top
}

# Failing endpoints by the units of their worst paths, then the worst path of
# each pair of units with its logic depth
set pairs {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set cells {}
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [llength $cell]} {
      lappend cells [get_full_name $cell]
    }
  }
  set start  [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set key [list [unit_of $start] [unit_of $finish]]
  set slack [get_property $end slack]
  set depth [llength [lsort -unique $cells]]
  if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 1]} {
    set count [expr {[dict exists $pairs $key] ? [lindex [dict get $pairs $key] 0] : 0}]
    dict set pairs $key [list $count $slack $depth $start $finish]
  }
  dict set pairs $key [lreplace [dict get $pairs $key] 0 0 [expr {[lindex [dict get $pairs $key] 0] + 1}]]
}

set table [open $::env(REPORT_DIR)/worst.txt w]
puts $table [format "%-24s %-24s %9s %8s %5s  %s" "start unit" "end unit" endpoints slack depth "worst path"]
foreach {key entry} [lsort -stride 2 -real -index {1 1} $pairs] {
  lassign $entry count slack depth start finish
  puts $table [format "%-24s %-24s %9d %8.3f %5d  %s -> %s" {*}$key $count $slack $depth $start $finish]
}
close $table

puts [exec cat $::env(REPORT_DIR)/summary.txt]
