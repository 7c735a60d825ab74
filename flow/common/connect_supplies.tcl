# ==============================================================================
# connect_supplies.tcl  puts new cells on the supply nets
# ==============================================================================

# Port buffers and repair buffers come without supply connections, which the
# stock flow makes only in its final report. The grid's rules are in the
# database since pdn.tcl.
global_connect
