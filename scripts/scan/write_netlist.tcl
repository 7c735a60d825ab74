# ==============================================================================
# write_netlist.tcl  writes the Verilog netlist of a database
# ==============================================================================

if {![file exists $::env(NETLIST_DB)]} {
  error "write_netlist: $::env(NETLIST_DB) does not exist"
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
