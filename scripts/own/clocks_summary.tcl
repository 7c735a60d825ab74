#!/usr/bin/env tclsh
# ==============================================================================
# clocks_summary.tcl  verdict on the flat clock figures
# ==============================================================================
# Arguments: the result files of clocks.tcl, every one required.

proc verdict {word text} {
  puts "own-clocks: $word, $text"
  exit [expr {$word eq "FAIL"}]
}

foreach name {OWN_INSERTION_LIMIT_NS OWN_SKEW_LIMIT_NS OWN_SPREAD_LIMIT_NS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} { verdict FAIL "$name is not set" }
}
if {![llength $argv]} { verdict FAIL "no result files named" }
set dry_run [expr {[info exists ::env(OWN_DRY_RUN)] && $::env(OWN_DRY_RUN) eq "1"}]

set worst [dict create insertion {-1 ""} skew {-1 ""} spread {-1 ""}]
foreach path $argv {
  if {![file isfile $path]} { verdict FAIL "$path is missing, its session did not finish" }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  if {![regexp {^session (\S+) (\S+) (dry|real)$} [lindex $lines 0] -> corner mode kind]} {
    verdict FAIL "$path does not start with its session"
  }
  if {($kind eq "dry") != $dry_run} { verdict FAIL "$path is a $kind run" }

  set seen {}
  foreach line [lrange $lines 1 end] {
    if {[catch {llength $line} count]} { verdict FAIL "unparsed line in $path: $line" }
    set figure [lindex $line 0]
    set value  [lindex $line 1]
    if {$figure eq "sinks" && $count == 7 && [string is integer -strict [lindex $line 2]]} {
      lassign $line - - flops - inside - macros
      puts [format "  %-13s %d flops (%d in partitions), %d SRAM clock pins" $corner $flops $inside $macros]
      lappend seen sinks
      continue
    }
    if {![string is double -strict $value]} { verdict FAIL "unparsed line in $path: $line" }
    if {$figure eq "budget" && $count == 18} {
      lassign $line - - - tap_min tap_mean tap_max - in_min in_mean in_max - top_min top_mean top_max - sram_min sram_mean sram_max
      foreach field [lrange $line 2 end] {
        if {$field ni {taps partition top sram none} && ![string is double -strict $field]} { verdict FAIL "unparsed line in $path: $line" }
      }
      puts [format "  %-13s budget    taps %s to %s, partition after its tap %s / %s / %s, top flops %s / %s / %s, SRAM pins %s to %s ns (earliest / mean / latest)" \
        $corner $tap_min $tap_max $in_min $in_mean $in_max $top_min $top_mean $top_max $sram_min $sram_max]
      lappend seen budget
      continue
    }
    if {$figure in {insertion spread} && $count == 3} {
      puts [format "  %-13s %-9s %6.3f ns  %s" $corner $figure $value [lindex $line 2]]
    } elseif {$figure eq "skew" && $count == 6} {
      lassign $line - - early early_pin late late_pin
      puts [format "  %-13s %-9s %6.3f ns  %s at %s to %s at %s" $corner $figure $value $early $early_pin $late $late_pin]
    } else {
      verdict FAIL "unparsed line in $path: $line"
    }
    lappend seen $figure
    if {$value > [lindex [dict get $worst $figure] 0]} { dict set worst $figure [list $value $corner] }
  }
  foreach figure {sinks insertion skew spread budget} {
    if {$figure ni $seen} { verdict FAIL "$path lacks $figure" }
  }
}

set limits [dict create insertion $::env(OWN_INSERTION_LIMIT_NS) skew $::env(OWN_SKEW_LIMIT_NS) spread $::env(OWN_SPREAD_LIMIT_NS)]
set names  [dict create insertion "insertion delay" skew "skew" spread "partition clk spread"]
set figures {}
set over {}
foreach figure {insertion skew spread} {
  lassign [dict get $worst $figure] value corner
  lappend figures [format "%s %.3f ns at %s (limit %s)" [dict get $names $figure] $value $corner [dict get $limits $figure]]
  if {$value > [dict get $limits $figure]} { lappend over [dict get $names $figure] }
}
set figures [join $figures ", "]

if {[llength $over]} { verdict FAIL "over the limit: [join $over {, }]; $figures" }
if {$dry_run} {
  puts "own-clocks: DRY RUN on estimated parasitics, not a sign-off result, $figures"
  exit 0
}
verdict PASS "$figures, SRAM pins by their typical view only, so their latency is an estimate"
