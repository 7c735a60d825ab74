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
