# ==============================================================================
# placement_padding.tcl  keeps conb_1 off its neighbours
# ==============================================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2, so each tie
# cell gets one free site on both sides before every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The probe buffers carry shapes on every metal layer, met5 included. The
# repair after detailed placement and after the clock tree placed nine of
# them in the partition of run station_08 although the platform lists them
# as dont-use, so the rule is set again before every repair.
set_dont_use [get_lib_cells */sky130_fd_sc_hd__probe*]

# The candidate builder's first stage ANDs each anchor's row of the pair
# matrix with the layer flags and ORs it, in cells with four or more inputs
# (a22o, a22oi, a221oi, nand4 and the like), 4,900 of them. In run
# station_25, 440 of the 488 route violations (met1 shorts and spacing)
# lay where about 1,100 of them stood abutting, from x = 50 to 200 um and
# y = 200 to 450 um, though the cells there covered only 19% to 37% of the
# area. Two free sites on each side of every such cell give their pins met1
# room for access and spread the crossbar where it gathers. Global
# placement does not read per-instance padding; the legalizations do.
set padded_builder_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_builder/* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  if {$inputs >= 4 && ![$master isSequential]} {
    dpl::set_padding_inst $inst 2 2
    incr padded_builder_cells
  }
}
if {$padded_builder_cells > 0} {
  puts "placement_padding: $padded_builder_cells builder cells with four or more inputs padded by two sites"
}
