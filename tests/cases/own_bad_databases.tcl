# ==============================================================================
# own_bad_databases.tcl  databases that fail hold buffer and utilization checks
# ==============================================================================
# Run by openroad with OWN_CASE_DIR, OWN_CASE_LEFS (technology first) and
# OWN_CASE_LEVEL, once for each level, because one session links one design.
#   station  hold.odb, where three of five logic cells are hold buffers, and
#            floorplan.odb, the same cells in a 180 x 180 um core
#   top      top.odb, four 100 um partitions with 60 um channels and a macro
#            between the west and east pairs

set folder $::env(OWN_CASE_DIR)
file mkdir $folder

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach lef $::env(OWN_CASE_LEFS) { read_lef $lef }

# ------------------------------------------------------------------------------
# Partition level
# ------------------------------------------------------------------------------

set station_netlist {module spc_station (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4;
  sky130_fd_sc_hd__and2_1 gate_1 (.A(a), .B(b), .X(n1));
  sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(n1), .X(n2));
  sky130_fd_sc_hd__dlygate4sd3_1 hold2 (.A(n2), .X(n3));
  sky130_fd_sc_hd__dlygate4sd3_1 hold3 (.A(n3), .X(n4));
  sky130_fd_sc_hd__buf_1 output_y (.A(n4), .X(y));
endmodule
}

if {$::env(OWN_CASE_LEVEL) eq "station"} {
  write_file $folder/station.v $station_netlist
  read_verilog $folder/station.v
  link_design spc_station
  write_db $folder/hold.odb

  initialize_floorplan -die_area {0 0 200 200} -core_area {10 10 190 190} -site unithd
  write_db $folder/floorplan.odb
}

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

set abstracts {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO spc_station
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  SYMMETRY X Y ;
END spc_station
MACRO own_blocker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 260 ;
  SYMMETRY X Y ;
END own_blocker
END LIBRARY
}

set top_netlist {module spc_top ();
  spc_station u_station_0 ();
  spc_station u_station_1 ();
  spc_station u_station_2 ();
  spc_station u_station_3 ();
  own_blocker u_blocker ();
endmodule
}

if {$::env(OWN_CASE_LEVEL) eq "top"} {
  write_file $folder/blocks.lef $abstracts
  write_file $folder/top.v $top_netlist
  read_lef $folder/blocks.lef
  read_verilog $folder/top.v
  link_design spc_top
  initialize_floorplan -die_area {0 0 320 260} -core_area {0 0 320 260} -site unithd

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach {name x y orientation} {
    u_station_0   0   0 R0
    u_station_1   0 160 MX
    u_station_2 220 160 R180
    u_station_3 220   0 MY
    u_blocker   110   0 R0
  } {
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {$x * $dbu}] [expr {$y * $dbu}]
    $inst setPlacementStatus FIRM
  }
  write_db $folder/top.odb
}
