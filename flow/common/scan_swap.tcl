# ==============================================================================
# scan_swap.tcl  replaces every flip-flop by its scan twin
# ==============================================================================
# Each flop keeps its name, place and connections, and its scan enable goes to
# scan_en. Scan data inputs stay open until scan_stitch.tcl orders the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin of sky130_fd_sc_hd__dfrtp_2 is sky130_fd_sc_hd__sdfrtp_2, else the
# same flop at another drive strength.
proc scan_twin {db master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} [$master getName] -> prefix kind drive]} {
    return NULL
  }
  foreach strength [list $drive 1 2 4] {
    set twin [$db findMaster ${prefix}s${kind}_$strength]
    if {$twin ne "NULL"} { return $twin }
  }
  return NULL
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $db [$inst getMaster]]
  if {$twin eq "NULL"} continue

  set name   [$inst getName]
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] $net
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$status ni {NONE UNPLACED}} {
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
  }
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
