#!/usr/bin/env tclsh
# ==============================================================================
# flat_summary.tcl  verdict on the flat timing sessions
# ==============================================================================
# Arguments: the result files of flat_timing.tcl, every one required.

proc verdict {word text} {
  puts "own-flat-timing: $word, $text"
  exit [expr {$word eq "FAIL"}]
}

if {![llength $argv]} { verdict FAIL "no result files named" }
set dry_run [expr {[info exists ::env(OWN_DRY_RUN)] && $::env(OWN_DRY_RUN) eq "1"}]
set required {top_to_partition partition_to_top inside_partition inside_top}

# Interfaces and copies that every checked session must report
foreach name {OWN_FLAT_INTERFACES OWN_PARTITIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict FAIL "$name is not set" }
}
set interfaces {}
foreach word $::env(OWN_FLAT_INTERFACES) { lappend interfaces [lindex [split $word :] 0] }
set copies $::env(OWN_PARTITIONS)

# Interface slack of one session and check, as a table of copies
proc interface_table {path check} {
  global interfaces interface_slack session
  set partitions [lsort [dict keys [dict get $interface_slack $path $check]]]
  lassign [dict get $session $path] corner mode
  set header [format "  %-13s %-6s %-6s %-19s" $corner $mode $check interface]
  foreach partition $partitions { append header [format " %14s" $partition] }
  puts $header
  set misses {}
  foreach name $interfaces {
    set row [format "  %-13s %-6s %-6s %-19s" $corner $mode $check $name]
    foreach partition $partitions {
      set path_slack [dict get $interface_slack $path $check $partition $name]
      if {$path_slack eq "none"} {
        append row [format " %14s" "no path"]
        continue
      }
      lassign $path_slack value start end
      append row [format " %11.3f ns" $value]
      if {$value < 0} { lappend misses [format "  %-13s %-6s %-6s %-19s %8.3f ns  %s -> %s" $corner $mode $check "$name $partition" $value $start $end] }
    }
    puts $row
  }
  foreach miss $misses { puts $miss }
}

set worst [dict create setup {} hold {}]
set interface_slack [dict create]
set session [dict create]
foreach path $argv {
  if {![file isfile $path]} { verdict FAIL "$path is missing, its session did not finish" }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  # session header first
  if {![regexp {^session (\S+) (\S+) (dry|real)$} [lindex $lines 0] -> corner mode kind]} {
    verdict FAIL "$path does not start with its session"
  }
  if {($kind eq "dry") != $dry_run} { verdict FAIL "$path is a $kind run" }
  dict set session $path [list $corner $mode]

  foreach line [lrange $lines 1 end] {
    if {[catch {llength $line} count]} { verdict FAIL "unparsed line in $path: $line" }
    lassign $line check kind
    if {$check ni {setup hold}} { verdict FAIL "unparsed line in $path: $line" }

    if {$count == 5 && $kind eq "wns" && [lindex $line 3] eq "tns" && [string is double -strict [lindex $line 2]]
        && [string is double -strict [lindex $line 4]]} {
      lassign $line check kind wns - tns
      puts [format "  %-13s %-6s %-6s WNS %8.3f ns  TNS %10.3f ns" $corner $mode $check $wns $tns]
      set checked($path,$check) 1
      set old [dict get $worst $check]
      if {![llength $old] || $wns < [lindex $old 0]} { dict set worst $check [list $wns $corner $mode] }
    } elseif {$count == 6 && $kind eq "group" && [string is double -strict [lindex $line 3]]} {
      lassign $line check kind group slack start end
      puts [format "  %-13s %-6s %-6s %-19s %8.3f ns  %s -> %s" $corner $mode $check $group $slack $start $end]
      set found($path,$check,$group) 1
    } elseif {$count == 4 && $kind eq "group" && [lindex $line 3] eq "none"} {
      set group [lindex $line 2]
      puts [format "  %-13s %-6s %-6s %-19s no path" $corner $mode $check $group]
      if {$group in $required} { verdict FAIL "no $check path $group at $corner $mode" }
    } elseif {$kind eq "interface" && [lindex $line 3] in $interfaces
        && (($count == 7 && [string is double -strict [lindex $line 4]]) || ($count == 5 && [lindex $line 4] eq "none"))} {
      lassign $line check kind partition name
      if {[dict exists $interface_slack $path $check $partition $name]} { verdict FAIL "$path repeats $check interface $name of $partition" }
      dict set interface_slack $path $check $partition $name [lrange $line 4 end]
    } else {
      verdict FAIL "unparsed line in $path: $line"
    }
  }
  foreach check {setup hold} {
    if {![info exists checked($path,$check)]} {
      if {[dict exists $interface_slack $path $check]} { verdict FAIL "$path has $check interface lines without its $check WNS" }
      continue
    }
    foreach group $required {
      if {![info exists found($path,$check,$group)]} { verdict FAIL "$path lacks $check group $group" }
    }
    if {![dict exists $interface_slack $path $check]} { verdict FAIL "$path lacks $check interface lines" }
    set partitions [dict keys [dict get $interface_slack $path $check]]
    if {[llength $partitions] != $copies} {
      verdict FAIL "$path gives $check interface slack of [llength $partitions] copies, expected $copies"
    }
    foreach partition $partitions {
      foreach name $interfaces {
        if {![dict exists $interface_slack $path $check $partition $name]} {
          verdict FAIL "$path lacks $check interface $name of $partition"
        }
      }
    }
    interface_table $path $check
  }
}

set figures {}
set negative {}
foreach check {setup hold} {
  if {![llength [dict get $worst $check]]} continue
  lassign [dict get $worst $check] wns corner mode
  lappend figures [format "worst %s WNS %.3f ns (%s %s)" $check $wns $corner $mode]
  if {$wns < 0} { lappend negative $check }
}
if {![llength $figures]} { verdict FAIL "no slack in any result file" }
set figures [join $figures ", "]

if {[llength $negative]} { verdict FAIL "negative slack: [join $negative {, }]; $figures" }
if {$dry_run} {
  puts "own-flat-timing: DRY RUN on estimated parasitics, not a sign-off result, $figures"
  exit 0
}
verdict PASS "$figures, SRAM by its typical view only, so those paths are estimates"
