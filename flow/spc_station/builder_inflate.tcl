# ==============================================================================
# builder_inflate.tcl  wider stand-ins for the builder's crossbar in global
#                      placement
# ==============================================================================
# The candidate builder's first stage ANDs each anchor's row of the pair
# matrix with the layer flags in cells of four or more inputs (a22o, a22oi,
# a221oi, nand4 and the like). In run station_25 the detailed route left
# 440 of its 488 violations where about 1,100 of them gathered, though the
# cells there covered only 19% to 37% of the area: the crossbar is bound by
# its wires, and global placement reads no per-instance padding. Sourced
# before global placement (BUILDER_INFLATE = inflate), each such cell of
# drive 1 becomes its drive-2 twin, 1.1 to 2 times as wide, so that the
# placer spreads the crossbar over more rows; sourced after it (restore),
# every cell gets its own master back before legalization, which pads the
# same cells (placement_padding.tcl). A twin that the placer's timing
# repair resized meanwhile gets the builder's own master back as well.

set builder_block [ord::get_db_block]
set builder_db    [ord::get_db]

if {$::env(BUILDER_INFLATE) eq "inflate"} {
  set ::builder_inflated {}
  set widened 0
  foreach inst [$builder_block getInsts] {
    if {![string match u_builder/* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_1$} [$master getName] -> family]} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs < 4} continue
    set twin [$builder_db findMaster ${family}_2]
    if {$twin eq "NULL"} continue
    if {![$inst swapMaster $twin]} {
      utl::error FLW 960 "builder_inflate: [$inst getName] does not take [$twin getName]"
    }
    lappend ::builder_inflated [list [$inst getName] [$master getName]]
    incr widened
  }
  utl::info FLW 961 "builder_inflate: $widened builder cells placed as their drive-2 twins"
} elseif {$::env(BUILDER_INFLATE) eq "restore"} {
  if {![info exists ::builder_inflated]} {
    utl::error FLW 962 "builder_inflate: nothing to restore"
  }
  foreach entry $::builder_inflated {
    lassign $entry inst_name name
    set inst [$builder_block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 965 "builder_inflate: $inst_name is gone"
    }
    if {![$inst swapMaster [$builder_db findMaster $name]]} {
      utl::error FLW 963 "builder_inflate: $inst_name does not take $name back"
    }
  }
  utl::info FLW 964 "builder_inflate: [llength $::builder_inflated] builder cells restored"
  unset ::builder_inflated
}
