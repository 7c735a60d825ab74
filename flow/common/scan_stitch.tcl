# ==============================================================================
# scan_stitch.tcl  orders the scan chains by placement
# ==============================================================================
# Chain k runs from scan_in[k] to scan_out[k] through one horizontal band of
# the core. A band is ordered in serpentine stripes, the main clock tree first
# and last, the other trees in between. Where a chain changes clock tree a
# lockup latch holds the data for half a cycle. Synchronizer stages stay
# together, so no chain ends on a first stage.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# With every pin fixed the flow skips the first global placement, so the
# chains are ordered on one of their own.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

source [file join [file dirname [info script]] scan_queries.tcl]

# ------------------------------------------------------------------------------
# Scan cells and their clock trees
# ------------------------------------------------------------------------------

set scan_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend scan_cells $inst }
}
if {![llength $scan_cells]} {
  error "scan_stitch: no scan flops, scan_swap.tcl has not run"
}

array set tree {}
foreach inst $scan_cells { set tree($inst) [clock_tree $inst] }

set tree_size {}
foreach inst $scan_cells { dict incr tree_size $tree($inst) }
set main_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $tree_size] 0]

# ------------------------------------------------------------------------------
# Units: single flops, or the stages of one synchronizer
# ------------------------------------------------------------------------------
# A first stage is followed by each flop that alone reads its output.

array set taken {}
set units {}
foreach inst $scan_cells {
  if {[info exists taken($inst)] || ![is_first_stage $inst]} continue

  set stages [list $inst]
  set last $inst
  while {[llength $stages] < 4} {
    set output [pin_net $last Q]
    if {$output eq "NULL"} break
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"} break
    if {$tree($next) ne $tree($inst) || [info exists taken($next)]} break
    lappend stages $next
    set last $next
  }
  if {[llength $stages] < 2} continue
  foreach stage $stages { set taken($stage) 1 }
  lappend units [list $stages $tree($inst) {*}[center $inst]]
}
set synchronizers [llength $units]

foreach inst $scan_cells {
  if {[info exists taken($inst)]} continue
  lappend units [list [list $inst] $tree($inst) {*}[center $inst]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A chain is free when its scan_in drives nothing yet. At the top, the
# partitions' chains pass straight through and are left alone.
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend free_chains $k }
}
set free_chains [lsort -integer $free_chains]
set chain_count [llength $free_chains]
if {!$chain_count} {
  error "scan_stitch: no free scan_in ports"
}

# Serpentine stripes of 10 um, alternately west to east and back
proc serpentine {units dbu} {
  set stripe [expr {10 * $dbu}]
  set keyed {}
  foreach unit $units {
    lassign $unit stages tree x y
    set row [expr {$y / $stripe}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Bands of equal flop count, from south to north
set cell_count [llength $scan_cells]
set units [lsort -integer -index 3 $units]
set bands {}
set band {}
set counted 0
foreach unit $units {
  lappend band $unit
  incr counted [llength [lindex $unit 0]]
  if {$counted >= $cell_count * ([llength $bands] + 1) / $chain_count && [llength $bands] < $chain_count - 1} {
    lappend bands $band
    set band {}
  }
}
lappend bands $band

set chains {}
foreach band $bands {
  set main {}
  set other {}
  foreach unit $band {
    if {[lindex $unit 1] eq $main_tree} { lappend main $unit } else { lappend other $unit }
  }
  set main  [serpentine $main $dbu]
  set other [lsort -index 1 [serpentine $other $dbu]]
  set half  [expr {[llength $main] / 2}]
  set order [concat [lrange $main 0 [expr {$half - 1}]] $other [lrange $main $half end]]

  # The chain must not end on a first stage that has no second one
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [lindex $order $i 0 end]]} break
  }
  if {$i >= 0 && $i < [llength $order] - 1} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  set cells {}
  foreach unit $order { lappend cells {*}[lindex $unit 0] }
  lappend chains $cells
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and tie cells left driving nothing
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  lassign [net_driver $net] kind driver
  if {$kind eq "cell"} {
    set cell [$driver getInst]
    set cell_kind [master_kind [$cell getMaster]]
    if {$cell_kind ni {buffer tie}} return
    set input [expr {$cell_kind eq "buffer" ? [pin_net $cell A] : "NULL"}]
    odb::dbInst_destroy $cell
    if {$input ne "NULL"} { remove_dangling $input }
  }
  odb::dbNet_destroy $net
}

set latch_count 0
foreach k $free_chains chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_out eq "NULL"} {
    error "scan_stitch: scan_out\[$k\] is missing"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  set previous_cell {}

  foreach inst $chain {
    if {$previous_cell ne "" && $tree($previous_cell) ne $tree($inst)} {
      lassign [clock_pin $previous_cell] pin edge
      set latch_master [expr {$edge eq "rise" ? "sky130_fd_sc_hd__dlxtn_1" : "sky130_fd_sc_hd__dlxtp_1"}]
      set latch_pin    [expr {$edge eq "rise" ? "GATE_N" : "GATE"}]
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${k}_$latch_count"]
      $latch setLocation {*}[center $inst]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm $latch_pin] connect [pin_net $previous_cell $pin]
      set previous [output_net $block $latch Q]
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst Q]
    set previous_cell $inst
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_dangling $tied
  }
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    set previous [output_net $block $buffer X]
  }
  $scan_out connect $previous

  puts "scan_stitch: chain $k has [llength $chain] flops"
}

puts "scan_stitch: $chain_count chains, $synchronizers synchronizers kept whole, $latch_count lockup latches, main tree $main_tree"
