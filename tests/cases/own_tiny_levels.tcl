#!/usr/bin/env tclsh
# ==============================================================================
# own_tiny_levels.tcl  two-level design that fails flat timing and clocks
# ==============================================================================
# Writes a sign-off style output folder for each level into the folder given.
# Two partition copies share a launch flop in the top. The second copy gets
# its clock through four delay cells, so skew and clk pin spread are far over
# their limits, and the 1.0 ns clock leaves negative setup slack.

if {$argc != 1} {
  puts stderr "usage: own_tiny_levels.tcl FOLDER"
  exit 2
}
set folder [lindex $argv 0]
set corner ss_100C_1v60

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

write_file $folder/spc_station/layout/final.v {module spc_station (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf, n1, n2, n3, first_q, second_q;
  sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__buf_1 chain_1 (.A(d), .X(n1));
  sky130_fd_sc_hd__buf_1 chain_2 (.A(n1), .X(n2));
  sky130_fd_sc_hd__buf_1 chain_3 (.A(n2), .X(n3));
  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk_leaf), .D(n3), .Q(first_q));
  sky130_fd_sc_hd__dfxtp_1 second (.CLK(clk_leaf), .D(first_q), .Q(second_q));
  sky130_fd_sc_hd__buf_2 output_q (.A(second_q), .X(q));
endmodule
}

write_file $folder/spc_top/layout/final.v {module spc_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_0, late_1, late_2, late_3, clk_1, din_buffered, launch_q, q0, q1, merged, capture_q;
  sky130_fd_sc_hd__clkbuf_4 clk_root (.A(clk), .X(clk_0));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay_1 (.A(clk_0), .X(late_1));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay_2 (.A(late_1), .X(late_2));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay_3 (.A(late_2), .X(late_3));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay_4 (.A(late_3), .X(clk_1));
  sky130_fd_sc_hd__buf_2 input_din (.A(din), .X(din_buffered));
  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk_0), .D(din_buffered), .Q(launch_q));
  spc_station u_station_0 (.clk(clk_0), .d(launch_q), .q(q0));
  spc_station u_station_1 (.clk(clk_1), .d(launch_q), .q(q1));
  sky130_fd_sc_hd__and2_1 merge (.A(q0), .B(q1), .X(merged));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk_0), .D(merged), .Q(capture_q));
  sky130_fd_sc_hd__buf_2 output_dout (.A(capture_q), .X(dout));
endmodule
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each net is a star of 10 ohm and 2 fF per load from its driver.

proc spef {design ports nets} {
  set text "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n"
  append text "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n"
  append text "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n"
  foreach {port direction} $ports { append text "$port $direction\n" }
  foreach {net driver loads} $nets {
    set total [expr {0.002 * [llength $loads]}]
    append text "\n*D_NET $net $total\n*CONN\n"
    append text [expr {[string first : $driver] < 0 ? "*P $driver I\n" : "*I $driver O\n"}]
    foreach load $loads {
      append text [expr {[string first : $load] < 0 ? "*P $load O\n" : "*I $load I\n"}]
    }
    append text "*CAP\n"
    set index 0
    foreach load $loads { append text "[incr index] $load 0.002\n" }
    append text "*RES\n"
    set index 0
    foreach load $loads { append text "[incr index] $driver $load 10\n" }
    append text "*END\n"
  }
  return $text
}

write_file $folder/spc_station/parasitics/$corner.spef [spef spc_station {clk I d I q O} {
  clk          clk            {clkbuf_0_clk:A}
  clk_leaf     clkbuf_0_clk:X {first:CLK second:CLK}
  d            d              {chain_1:A}
  n1           chain_1:X      {chain_2:A}
  n2           chain_2:X      {chain_3:A}
  n3           chain_3:X      {first:D}
  first_q      first:Q        {second:D}
  second_q     second:Q       {output_q:A}
  q            output_q:X     {q}
}]

write_file $folder/spc_top/parasitics/$corner.spef [spef spc_top {clk I din I dout O} {
  clk          clk            {clk_root:A}
  clk_0        clk_root:X     {delay_1:A launch:CLK capture:CLK u_station_0:clk}
  late_1       delay_1:X      {delay_2:A}
  late_2       delay_2:X      {delay_3:A}
  late_3       delay_3:X      {delay_4:A}
  clk_1        delay_4:X      {u_station_1:clk}
  din          din            {input_din:A}
  din_buffered input_din:X    {launch:D}
  launch_q     launch:Q       {u_station_0:d u_station_1:d}
  q0           u_station_0:q  {merge:A}
  q1           u_station_1:q  {merge:B}
  merged       merge:X        {capture:D}
  capture_q    capture:Q      {output_dout:A}
  dout         output_dout:X  {dout}
}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

write_file $folder/tiny.sdc {create_clock -name clk -period 1.0 [get_ports clk]
set_input_delay  0.2 -clock clk [get_ports din]
set_output_delay 0.2 -clock clk [get_ports dout]
set_load 0.005 [all_outputs]
}
