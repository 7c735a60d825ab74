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
puts $summary [format "setup TNS  %8.3f ns" [sta::total_negative_slack_cmd max]]
puts $summary [format "hold WNS   %8.3f ns (ideal clocks)" $hold_slack]
set violations 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] { incr violations }
puts $summary [format "setup violations %d endpoints" $violations]
close $summary

# Full worst paths
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORT_DIR)/paths.txt

# The module instance that holds a cell
proc unit_of {name} {
  if {[regexp {^(.*)[./][^./]+$} $name -> unit]} { return $unit }
  return top
}

# One line a path: slack, logic depth, start and end with their units
set table [open $::env(REPORT_DIR)/worst.txt w]
puts $table [format "%8s %5s  %-50s %-50s" slack depth start end]
foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [llength $cell]} {
      lappend cells [get_full_name $cell]
    }
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $table [format "%8.3f %5d  %-50s %-50s" [get_property $end slack] [llength [lsort -unique $cells]] \
    "$start ([unit_of [regsub {/[^/]+$} $start {}]])" "$finish ([unit_of [regsub {/[^/]+$} $finish {}]])"]
}
close $table

puts [exec cat $::env(REPORT_DIR)/summary.txt]
