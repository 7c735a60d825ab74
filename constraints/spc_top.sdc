# ==============================================================================
# spc_top.sdc  sector top constraints, modes func and shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow sets
# nothing and gets the functional clocks with test_mode and scan_en left free,
# so that shift paths, the ring flops on clk included, get hold repair too.

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}

if {$sdc_mode ni {func shift flow}} {
  error "spc_top.sdc: unknown mode $sdc_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set main_period [expr {$sdc_mode eq "shift" ? 40.0 : 12.475}]
set ring_period 100.0

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional mode: the ring flops run on ring_clk and the scan muxes pass D.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: the clock muxes put the ring flops on clk, and every reset
# synchronizer passes its pin through.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ------------------------------------------------------------------------------
# Drivers, loads and slew
# ------------------------------------------------------------------------------
# The chip's clock buffer drives clk, and a buf_4 every other input. Timing
# views are written with WRITE_TIMING_VIEWS=1 and no drivers, because
# write_timing_model would fold the clock driver into every arc.

if {![info exists ::env(WRITE_TIMING_VIEWS)] || !$::env(WRITE_TIMING_VIEWS)} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [get_ports ring_clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
}

set_load 0.020 [all_outputs]

# The SRAM views limit their pins to 0.04 ns, which no cell meets, and the
# flow reads a copy without that limit. The SRAM pins are held to this one.
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's own registers.

source /opt/signoff/sdc.tcl

set main_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# hit links and bunch-crossing zero (clk)
set hit_inputs [get_ports {hit*_valid hit*_data[*] bc0}]
set_input_delay  {*}$main_arrival -max 5.6 $hit_inputs
set_input_delay  {*}$main_arrival -min 0.0 $hit_inputs
set_output_delay {*}$main_arrival -max 6.2 [get_ports hit*_ready]
set_output_delay {*}$main_arrival -min 0.0 [get_ports hit*_ready]

# ranked segments (clk)
set segment_outputs [get_ports {seg_valid[*] seg_data[*]}]
set_output_delay {*}$main_arrival -max 6.2 $segment_outputs
set_output_delay {*}$main_arrival -min 0.0 $segment_outputs

# scan chains (clk), 40% of the period each way
set scan_budget [expr {0.4 * $main_period}]
set_input_delay  {*}$main_arrival -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$main_arrival -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$main_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$main_arrival -min 0.0          [get_ports {scan_out[*]}]

# configuration ring (ring_clk, and clk in shift mode)
set ring_inputs  [get_ports {ring_in_frame ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_frame ring_out_data[*]}]
if {$sdc_mode eq "shift"} {
  set_input_delay  {*}$main_arrival -max $scan_budget $ring_inputs
  set_input_delay  {*}$main_arrival -min 0.0          $ring_inputs
  set_output_delay {*}$main_arrival -max $scan_budget $ring_outputs
  set_output_delay {*}$main_arrival -min 0.0          $ring_outputs
} else {
  set_input_delay  {*}$ring_arrival -max 40.0 $ring_inputs
  set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
  set_output_delay {*}$ring_arrival -max 40.0 $ring_outputs
  set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs
}

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# Every transfer is a toggle handshake whose data is held until the far side
# has synchronized the toggle. Toggle and data are bounded to one clk period,
# so their skew stays below the two synchronizer stages, and have no hold.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The bound below counts from the pin, so the resets' input delay is zero
# at the pin, without the mean clock arrival that the other ports' budgets
# start from. With that arrival (8.18 ns at ss_100C_1v60 at the top of run
# top_24) the bound left 1.7 ns for the top's wire from rst_n to the far
# partition and its own path to the synchronizers, which missed by 2.253 ns
# on the estimates after the tree; flat timing had read -1.061 ns there on
# runs station_18 and top_19.
set ring_side_clock [expr {$sdc_mode eq "shift" ? "clk" : "ring_clk"}]
set_input_delay -clock clk              0.0 [get_ports rst_n]
set_input_delay -clock $ring_side_clock 0.0 [get_ports ring_rst_n]

# rst_n and ring_rst_n assert asynchronously. They reach the reset
# synchronizers of the top and the partitions, the far end of each handshake
# through a synchronizer, and every flop in test mode. They are bounded to one
# clk period from the pin, 40 ns in shift mode, and have no hold.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $main_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Flow only
# ------------------------------------------------------------------------------

if {$sdc_mode eq "flow"} {
  set test_controls [get_ports {test_mode scan_en}]
  set_input_delay {*}$main_arrival -max 6.0 $test_controls
  set_input_delay {*}$main_arrival -min 0.0 $test_controls

  # Both are constant in each sign-off mode, so no path from them is timed
  # here. Timed from their pins, their die-wide trees missed the clock gates'
  # test enables by up to 4.6 ns after the clock tree (run top_06), and the
  # repair only added buffers.
  set_false_path -from $test_controls

  # With test_mode free the resets also reach every flop through the test
  # bypass of the reset synchronizers, which shift mode bounds by its own
  # period, and the ring node also runs on clk. The flow times both as
  # shift mode does: the bypass gets the shift period, and the ring ports
  # get shift mode's hold budget on clk, so that their hold is repaired,
  # while their setup stays on ring_clk.
  set reset_bypass [get_pins -of_objects [get_cells -filter "ref_name =~ *mux2*" {u_reset_sync/* u_top_ring/u_ring_reset_sync/*}] \
    -filter "lib_pin_name == A1"]
  set_max_delay 40.0 -ignore_clock_latency -from $reset_ports -through $reset_bypass
  set_input_delay  {*}$main_arrival -min 0.0 -add_delay $ring_inputs
  set_output_delay {*}$main_arrival -min 0.0 -add_delay $ring_outputs
  set_false_path -setup -from $ring_inputs -to [get_clocks clk]
  set_false_path -setup -from [get_clocks clk] -to $ring_outputs
}
