# ==============================================================================
# unit_map.tcl  placed cells by unit, for unit_map.py
# ==============================================================================
# Writes one line per placed core cell: name, unit (the first level of its
# hierarchical name, or top), master and bounding box in database units.
# Usage: UNIT_DB=3_place.odb UNIT_OUT=cells.txt openroad -exit unit_map.tcl

read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set out [open $::env(UNIT_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  set name [$inst getName]
  set unit top
  regexp {^(u_[a-z_0-9]+)/} $name -> unit
  set box [$inst getBBox]
  puts $out "$name $unit [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
