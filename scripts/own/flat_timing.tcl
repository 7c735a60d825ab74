# ==============================================================================
# flat_timing.tcl  flat slack of top and partitions, one corner
# ==============================================================================
# Run by sta with OWN_CHECKS set to setup, hold or both. The figures go to
# OWN_RESULT, which flat_summary.tcl judges, and each worst path to OWN_REPORT.

proc own_fail {text} {
  puts "own-flat-timing $::env(OWN_CORNER) $::env(OWN_MODE): FAIL, $text"
  exit 1
}

foreach name {OWN_CORNER OWN_MODE OWN_RESULT OWN_REPORT OWN_CHECKS} {
  if {![info exists ::env($name)]} {
    puts "own-flat-timing: FAIL, $name is not set"
    exit 1
  }
}
file delete $::env(OWN_RESULT) $::env(OWN_REPORT)

source [file join [file dirname [info script]] flat_load.tcl]

# ------------------------------------------------------------------------------
# Start and end points by side
# ------------------------------------------------------------------------------
# Registers include latches and the SRAMs. Ports belong to the top.

set registers(top) {}
foreach partition $partitions { set registers($partition) {} }
foreach cell [all_registers -cells] {
  lappend registers([side_of [get_full_name $cell]]) $cell
}
foreach side [array names registers] {
  if {![llength $registers($side)]} { own_fail "no registers in $side" }
}

set top_starts [concat $registers(top) [all_inputs]]
set top_ends   [concat $registers(top) [all_outputs]]
set all_partition_registers {}
foreach partition $partitions {
  set all_partition_registers [concat $all_partition_registers $registers($partition)]
}

# ------------------------------------------------------------------------------
# Partition ports by interface
# ------------------------------------------------------------------------------
# OWN_FLAT_INTERFACES holds words NAME:PATTERN,PATTERN, matched against the
# port names of the partition without their bus index. Ports that match no
# pattern, such as the clocks, are left out.

set interfaces {}
foreach word [setting OWN_FLAT_INTERFACES] {
  if {![regexp {^([a-z]+):([^:]+)$} $word -> name patterns] || $name in $interfaces} {
    own_fail "bad interface $word in OWN_FLAT_INTERFACES"
  }
  lappend interfaces $name
  set interface_patterns($name) [split $patterns ,]
}

foreach partition $partitions {
  foreach name $interfaces {
    set ports($partition,$name,input)  {}
    set ports($partition,$name,output) {}
  }
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    regsub {\[\d+\]$} $port {} base
    set direction [get_property $pin direction]
    set matched {}
    foreach name $interfaces {
      foreach pattern $interface_patterns($name) {
        if {[string match $pattern $base]} { lappend matched $name; break }
      }
    }
    if {[llength $matched] > 1} { own_fail "$partition/$port is in interfaces [join $matched {, }]" }
    if {![llength $matched]} continue
    if {$direction ni {input output}} { own_fail "$partition/$port is an $direction port" }
    lappend ports($partition,$matched,$direction) $pin
  }
  foreach name $interfaces {
    if {![llength [concat $ports($partition,$name,input) $ports($partition,$name,output)]]} {
      own_fail "interface $name has no port on $partition"
    }
  }
}

# ------------------------------------------------------------------------------
# Slack by check
# ------------------------------------------------------------------------------

set result [open $::env(OWN_RESULT).tmp w]
set report_file $::env(OWN_REPORT)
puts $result [list session $corner $mode [expr {$dry_run ? "dry" : "real"}]]

# Worst path of a query, as {slack start end} or {none}
proc worst_path {check label args} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $min_max {*}$args \
    -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    if {![llength $worst] || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {![llength $worst]} { return none }

  sta::redirect_file_append_begin $::report_file
  puts "=== $check, $label"
  sta::report_path_end $worst
  sta::redirect_file_end

  return [list [format %.3f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

foreach check $::env(OWN_CHECKS) {
  if {$check ni {setup hold}} { own_fail "unknown check $check" }
  set min_max [expr {$check eq "setup" ? "max" : "min"}]

  set wns [worst_slack -$min_max]
  set tns [total_negative_slack -$min_max]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    own_fail "no $check slack, nothing is constrained"
  }
  puts $result [list $check wns [format %.3f $wns] tns [format %.3f $tns]]

  # crossing groups
  puts $result [list $check group top_to_partition {*}[worst_path $check "top to partition" -from $top_starts -to $all_partition_registers]]
  puts $result [list $check group partition_to_top {*}[worst_path $check "partition to top" -from $all_partition_registers -to $top_ends]]
  puts $result [list $check group inside_top {*}[worst_path $check "inside top" -from $top_starts -to $top_ends]]

  # inside one partition, and from one to another
  set inside  {}
  set between {}
  foreach partition $partitions {
    set others {}
    foreach other $partitions {
      if {$other ne $partition} { set others [concat $others $registers($other)] }
    }
    set path [worst_path $check "inside $partition" -from $registers($partition) -to $registers($partition)]
    if {$path ne "none" && (![llength $inside] || [lindex $path 0] < [lindex $inside 0])} { set inside $path }
    set path [worst_path $check "from $partition to another partition" -from $registers($partition) -to $others]
    if {$path ne "none" && (![llength $between] || [lindex $path 0] < [lindex $between 0])} { set between $path }
  }
  if {![llength $inside]}  { set inside none }
  if {![llength $between]} { set between none }
  puts $result [list $check group inside_partition {*}$inside]
  puts $result [list $check group between_partitions {*}$between]

  # each interface of each copy, from its input pins into the copy's
  # registers and from those registers out of its output pins
  foreach partition $partitions {
    foreach name $interfaces {
      set worst none
      set inputs  $ports($partition,$name,input)
      set outputs $ports($partition,$name,output)
      set queries {}
      if {[llength $inputs]} {
        lappend queries "$name into $partition" [list -through $inputs -to $registers($partition)]
      }
      if {[llength $outputs]} {
        lappend queries "$name out of $partition" [list -from $registers($partition) -through $outputs]
      }
      foreach {label query} $queries {
        set path [worst_path $check $label {*}$query]
        if {$path ne "none" && ($worst eq "none" || [lindex $path 0] < [lindex $worst 0])} { set worst $path }
      }
      puts $result [list $check interface $partition $name {*}$worst]
    }
  }

  puts [format "own-flat-timing %s %s: %s WNS %.3f ns, TNS %.3f ns" $corner $mode $check $wns $tns]
}

close $result
file rename -force $::env(OWN_RESULT).tmp $::env(OWN_RESULT)
