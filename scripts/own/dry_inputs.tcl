# ==============================================================================
# dry_inputs.tcl  netlist and estimated SPEF from a placed database
# ==============================================================================
# Writes OWN_OUT/layout/final.v and OWN_OUT/parasitics/CORNER.spef in the
# layout of a sign-off run, for dry runs before the routed databases exist.
# The parasitics are estimated from placement and never stand for extraction.

foreach name {OWN_DB OWN_OUT OWN_CORNERS OWN_RC OWN_LIBS} {
  if {![info exists ::env($name)]} {
    puts "dry_inputs: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(OWN_DB)]} {
  puts "dry_inputs: FAIL, $::env(OWN_DB) is missing"
  exit 1
}

file mkdir $::env(OWN_OUT)/layout $::env(OWN_OUT)/parasitics

foreach lib $::env(OWN_LIBS) { read_liberty $lib }
read_db $::env(OWN_DB)
source $::env(OWN_RC)

# ------------------------------------------------------------------------------
# Netlist without physical cells
# ------------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OWN_OUT)/layout/final.v

# ------------------------------------------------------------------------------
# Estimated parasitics, one copy per corner
# ------------------------------------------------------------------------------

set first [lindex $::env(OWN_CORNERS) 0]
estimate_parasitics -placement -spef_file $::env(OWN_OUT)/parasitics/$first.spef
foreach corner [lrange $::env(OWN_CORNERS) 1 end] {
  file copy -force $::env(OWN_OUT)/parasitics/$first.spef $::env(OWN_OUT)/parasitics/$corner.spef
}

set stamp [open $::env(OWN_OUT)/ESTIMATED w]
puts $stamp "estimate_parasitics -placement on $::env(OWN_DB)"
close $stamp
puts "dry_inputs: wrote $::env(OWN_OUT) from $::env(OWN_DB)"
