# ==============================================================================
# clocks.tcl  flat insertion delay and skew of clk, one corner
# ==============================================================================
# Run by sta. The figures go to OWN_RESULT, which clocks_summary.tcl judges.

proc own_fail {text} {
  puts "own-clocks $::env(OWN_CORNER) $::env(OWN_MODE): FAIL, $text"
  exit 1
}

foreach name {OWN_CORNER OWN_MODE OWN_RESULT OWN_SRAM_CELL} {
  if {![info exists ::env($name)]} {
    puts "own-clocks: FAIL, $name is not set"
    exit 1
  }
}
file delete $::env(OWN_RESULT)

source [file join [file dirname [info script]] flat_load.tcl]

set main_clock [get_clocks clk]
if {![llength $main_clock]} { own_fail "no clock clk" }

# ------------------------------------------------------------------------------
# Latency from the clk pin
# ------------------------------------------------------------------------------
# Late arrivals throughout, so the clock derates are in every figure. The
# arrival at the port already holds the driving cell, and is taken off.

set source_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
if {![string is double -strict $source_arrival]} { own_fail "no arrival at the clk port" }

proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { own_fail "no clock arrival at [get_full_name $pin]" }
  set value [expr {$arrival - $::source_arrival}]

  # A rise that arrives after the fall comes from the falling source edge, and
  # its figure would hold half a period.
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $fall] || $fall < $arrival || $value < 0} {
    own_fail "the clock at [get_full_name $pin] is inverted or has no fall, not handled"
  }
  return $value
}

# ------------------------------------------------------------------------------
# Flops and SRAM clock pins of both levels
# ------------------------------------------------------------------------------

proc is_sram {pin} {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(OWN_SRAM_CELL)}
}

set flops {}
foreach pin [all_registers -clock $main_clock -edge_triggered -clock_pins] {
  if {![is_sram $pin]} { lappend flops $pin }
}
set macros {}
foreach pin [all_registers -clock $main_clock -clock_pins] {
  if {[is_sram $pin]} { lappend macros $pin }
}
set expected_macros [setting OWN_SRAM_CLOCK_PINS]
if {[llength $macros] != $expected_macros} {
  own_fail "clk reaches [llength $macros] SRAM clock pins, expected $expected_macros"
}

set partition_flops 0
foreach pin $flops {
  if {[side_of [get_full_name $pin]] ne "top"} { incr partition_flops }
}
if {!$partition_flops || $partition_flops == [llength $flops]} {
  own_fail "clk flops found on one level only ($partition_flops of [llength $flops] in the partitions)"
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

set insertion 0.0
set insertion_pin ""
foreach pin [concat $flops $macros] {
  set value [latency $pin]
  if {$value > $insertion} {
    set insertion $value
    set insertion_pin [get_full_name $pin]
  }
}

set earliest ""
set latest   ""
foreach pin $flops {
  set value [latency $pin]
  if {$earliest eq "" || $value < $earliest} { set earliest $value; set earliest_pin [get_full_name $pin] }
  if {$latest eq ""   || $value > $latest}   { set latest $value;   set latest_pin [get_full_name $pin] }
}
set skew [expr {$latest - $earliest}]

# ------------------------------------------------------------------------------
# Spread at the partition clk pins
# ------------------------------------------------------------------------------
# Hierarchical pins carry no arrival. The first cells inside each copy stand
# in for the pin, with the same extracted wire in every copy, and each of them
# is compared with its twins in the other copies.

set twins {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [side_of $name] ne $partition} continue
    if {![sta::Pin_is_leaf $pin]} continue
    dict lappend twins [string range $name [string length $partition/] end] [latency $pin]
  }
}
if {![dict size $twins]} { own_fail "no cell inside a partition on its clk pin" }

set spread 0.0
set spread_pin ""
dict for {name values} $twins {
  if {[llength $values] != [llength $partitions]} {
    own_fail "$name is on the clk pin of [llength $values] of [llength $partitions] partitions"
  }
  set value [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$spread_pin eq "" || $value > $spread} {
    set spread $value
    set spread_pin $name
  }
}

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------
# The pieces of the clock budget: the first cells inside the partitions for
# the taps, the partitions' own flops after their tap, the top's own flops
# and the SRAM clock pins, each as earliest, mean and latest arrival.

proc spread_of {values} {
  if {![llength $values]} { return {none none none} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [expr {$sum / [llength $values]}]] \
    [format %.3f [tcl::mathfunc::max {*}$values]]
}

set tap_values [concat {*}[dict values $twins]]
set tap_mean [lindex [spread_of $tap_values] 1]
set inside_values {}
set top_values {}
foreach pin $flops {
  set value [latency $pin]
  if {[side_of [get_full_name $pin]] eq "top"} {
    lappend top_values $value
  } else {
    lappend inside_values [expr {$value - $tap_mean}]
  }
}
set sram_values [lmap pin $macros {latency $pin}]


set result [open $::env(OWN_RESULT).tmp w]
puts $result [list session $corner $mode [expr {$dry_run ? "dry" : "real"}]]
puts $result [list sinks flops [llength $flops] partition_flops $partition_flops sram_pins [llength $macros]]
puts $result [list insertion [format %.3f $insertion] $insertion_pin]
puts $result [list skew [format %.3f $skew] [format %.3f $earliest] $earliest_pin [format %.3f $latest] $latest_pin]
puts $result [list spread [format %.3f $spread] $spread_pin]
puts $result [list budget [lindex [spread_of $tap_values] 2] taps {*}[spread_of $tap_values] \
  partition {*}[spread_of $inside_values] top {*}[spread_of $top_values] sram {*}[spread_of $sram_values]]
close $result
file rename -force $::env(OWN_RESULT).tmp $::env(OWN_RESULT)

puts [format "own-clocks %s %s: insertion %.3f ns, skew %.3f ns, partition clk spread %.3f ns, %d flops and %d SRAM clock pins" \
  $corner $mode $insertion $skew $spread [llength $flops] [llength $macros]]
