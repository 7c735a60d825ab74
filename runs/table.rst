======================
Rapakivi-SPC Run Table
======================

1 Runs
======

Every flow run that decided something is listed below with the stage it
reached. Timing is read at ss_100C_1v60 in mode ``func`` with scan flops,
clock gates, 5% derates and 0.37 ns of set-up uncertainty. Hold before the
clock tree is read with ideal clocks and means little. Overflow is the
total of a global route after one round of repair. Area is every placed
cell, taps included, without macros. Each run has its own record in this
folder, named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 9 9 9 9 6 10

   * - Run (record)
     - Netlist, commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - station P1 (station_02)
     - first RTL, bb74322
     - detailed placement
     - -11.23
     - not kept
     - not kept
     - not run
     - --
     - 640,313
   * - station P2 (station_02)
     - area pass, before 3f75357
     - detailed placement
     - -9.52
     - -1,659.8
     - +0.318
     - 309,092
     - --
     - 687,164
   * - station P3 (station_02)
     - 3f75357
     - detailed placement
     - -10.90
     - -1,614.3
     - +0.321
     - 340,059
     - --
     - 689,499
   * - station P4 (station_02)
     - 63df1f0, six builder stages
     - detailed placement
     - -0.630
     - -22.0
     - +0.328
     - not run
     - --
     - 712,103
   * - station P5 (station_02)
     - 63df1f0, repair after placement
     - placement with repair
     - -0.052
     - -0.2
     - +0.334
     - 416,010
     - --
     - 712,261
   * - station P6 (station_02)
     - 4ebe432, repair after placement
     - placement with repair
     - -0.051
     - -0.2
     - +0.327
     - not run
     - --
     - 708,000
   * - station 04 (station_04_abstract_source)
     - d5695fc, repair after placement
     - placement with repair
     - -0.055
     - -0.1
     - +0.331
     - not run
     - --
     - 703,835
   * - station 03 (station_03_clock_tree)
     - 4ebe432, P6 with a stock tree
     - clock tree with repair
     - +0.002
     - 0.00
     - +0.290
     - not run
     - --
     - see record
   * - top 01 (top_01)
     - stand-in netlist
     - detailed placement
     - not read
     - --
     - --
     - not run
     - --
     - 57,000
   * - top 02 (top_02)
     - RTL, stand-in abstract
     - detailed placement
     - +1.05
     - 0
     - not read
     - not run
     - --
     - not read
   * - top 03 (top_03)
     - RTL, abstract of P3
     - clock tree
     - +0.915
     - 0
     - +0.029
     - 148,389
     - --
     - not read
   * - top 04 (top_04)
     - RTL, abstract of P3
     - clock tree, global route
     - +0.56
     - 0
     - +0.03
     - 141,592
     - --
     - 167,552
   * - top 05 (top_05_final_placement)
     - d5695fc, abstract of station 04
     - detailed placement
     - +1.069
     - 0
     - +0.497
     - not run
     - --
     - 185,130
   * - station 05 (station_05_routability)
     - 4ebe432 netlist, 25% outline
     - clock tree, global route with repair
     - -0.420
     - -44.2
     - +0.029
     - 0
     - --
     - 696,544
   * - station 06 (station_06_first_route)
     - 4ebe432 netlist, 25% outline
     - detailed route (4 iterations), GDS, sign-off
     - -1.067
     - see record
     - +0.020
     - 0
     - 14,188
     - 800,647
   * - top 06 (top_06_larger_die)
     - 4ebe432, abstract of station 05
     - clock tree, global route
     - -4.313
     - -212.8
     - not read
     - 164,382
     - --
     - not read
   * - top 07 (top_07_first_route)
     - 4ebe432, abstract of station 05
     - detailed route (1 iteration), GDS, sign-off
     - -4.126
     - -107.4
     - -0.594
     - 164,382
     - 38,497
     - 187,834

   * - station 07 (station_07_mapping)
     - 4ebe432 RTL, ABC choice mapping
     - synthesis, outline trials to global route
     - -0.444 (placed)
     - -75.1
     - not read
     - 31,085 at 33%
     - --
     - 505,225 (synthesis)
   * - station 08 (station_08_second_route)
     - 4ebe432 RTL, ABC choice mapping, 25% outline
     - detailed route (8 iterations), GDS, sign-off
     - -4.362
     - see record
     - -0.043
     - 1,165
     - 1,293
     - 720,529
   * - top 08 (top_08_floorplan)
     - 4ebe432, abstract of station 08
     - detailed route (4 iterations), GDS, sign-off
     - -3.709
     - see record
     - -0.657
     - 81,423
     - 27,237
     - 228,283
   * - station 09 (station_09_clean_global_route)
     - 4ebe432 RTL, ABC choice mapping, 25% outline
     - detailed route (25 iterations), GDS, sign-off
     - -1.644
     - -367.8
     - +0.018
     - 0
     - 5
     - 747,328
   * - top 09 (top_09_met5_over_macros)
     - 4ebe432, abstract of station 08
     - global route
     - -0.039
     - not read
     - -0.092
     - 23,352
     - --
     - not read
   * - station u50 (station_10_utilization)
     - 0286f5f, 50% outline
     - global route
     - -0.111
     - not read
     - not read
     - 59,013
     - --
     - not read
   * - station u40 (station_10_utilization)
     - 0286f5f, 40% outline
     - global route
     - -0.265
     - not read
     - not read
     - 60,335
     - --
     - not read
   * - station u33 (station_10_utilization)
     - 0286f5f, 33% outline
     - global route
     - -0.862
     - not read
     - not read
     - 5,862
     - --
     - not read
   * - station 11 (station_11_rtl_timing)
     - 1b8698f RTL, 25% outline
     - global route
     - -0.877
     - -47.9
     - +0.030
     - 36,532
     - --
     - not read
   * - station u20 (station_11_rtl_timing)
     - 1b8698f RTL, 20% outline
     - global route
     - -0.291
     - -43.7
     - +0.032
     - 0
     - --
     - not read
   * - top w2 (top_10_wider_column)
     - 0286f5f, reshaped abstract of station 09
     - global route
     - -0.566
     - not read
     - +0.007
     - 2,115
     - --
     - not read
   * - top H2 (top_10_wider_column)
     - 0286f5f, reshaped abstract of station 09
     - global route
     - +0.011
     - not read
     - +0.032
     - 257
     - --
     - not read
   * - top 11 (top_11_taller_c23)
     - c7f2314, views of station 09
     - detailed route, stopped in iteration 12 of 20
     - -0.080
     - -0.3
     - +0.030
     - 940
     - 2,252
     - not read
   * - top w3 (top_11_taller_c23)
     - top 11 with a 39.44 um channel and fixed port buffers
     - detailed route (4 iterations)
     - -0.053
     - -0.2
     - +0.003
     - 735
     - 10,803
     - not read
   * - top w4 (top_11_taller_c23)
     - top w3 with two sites of padding in global placement
     - detailed route (4 iterations)
     - -0.101
     - -0.3
     - -0.005
     - 208
     - 6,405
     - not read
   * - station 13 (station_13_rtl_without_wire)
     - station 09 RTL with setup paths shortened without copies
     - global route
     - -0.116
     - not read
     - not read
     - 0
     - --
     - not read
   * - station 14 (station_14_diode_repair_route)
     - station 13 RTL, 8292c1c, diodes only
     - detailed route, stopped after 14 iterations
     - -0.116
     - -0.7
     - +0.033
     - 0
     - 767
     - not read
   * - station 15 (station_15_without_a222oi)
     - present RTL, 4a90d50, no a222oi_1
     - GDS, sign-off
     - -1.182
     - -488
     - +0.032
     - 0
     - 0
     - 735,558
   * - station 16 (station_16_constant_nets)
     - present RTL, eaa4b6d, no a222oi_1
     - GDS, sign-off
     - -0.865
     - -189
     - +0.020
     - 0
     - 0
     - 715,838
   * - station 17 (station_17_calibrated_parasitics)
     - present RTL, eaa4b6d, flow 997dcd2
     - GDS, sign-off
     - -1.311
     - -99
     - +0.019
     - 0
     - 0
     - 776,625
   * - station 18 (station_18_leaf_clock_buffers)
     - present RTL, eaa4b6d, flow d555d3f
     - GDS, sign-off
     - -0.119
     - -0.1
     - +0.024
     - 0
     - 0
     - 770,575
   * - station v33 (station_17_calibrated_parasitics)
     - present RTL, eaa4b6d, flow 997dcd2, 33%
     - global route
     - not read
     - not read
     - not read
     - 7,679
     - not run
     - not read
   * - station 19 (station_19_wire_at_50)
     - present RTL, eaa4b6d, flow d555d3f, 50%
     - global route, no repair
     - -0.104
     - not read
     - not read
     - 88,722
     - not run
     - 649,066
   * - station 20 (station_20_bitserial_builder)
     - builder change 1, 0c5a5e6, 50%
     - global route, no repair
     - -4.994
     - -4709.1
     - not read
     - 146,426
     - not run
     - not read
   * - station 21 (station_21_slot_best_pair)
     - slot best pair, d5c43d4, 50%
     - global route, no repair
     - +0.006
     - not read
     - not read
     - 69,349
     - not run
     - not read
   * - station 22 (station_22_entry_summaries)
     - builder change 2, 61382ed, 50%
     - global route, no repair
     - -5.265
     - -1154.1
     - not read
     - 84,136
     - not run
     - not read
   * - station 23 (station_23_thirty_percent)
     - RTL d000f96, flow 9547795, 30%
     - detailed route, stopped in iteration 13 (942 markers)
     - -1.457
     - -71.3
     - +0.030
     - 0
     - not run
     - not read
   * - station u30 (station_21_slot_best_pair)
     - present RTL, eaa4b6d, 30%
     - global route, no repair
     - 0.000
     - not read
     - not read
     - 2,066
     - not run
     - not read
   * - station 24 (station_24_flush_and_clock_leaves)
     - RTL ddb5918, flow 8934928, 30%
     - detailed route, ended when its machine stopped
     - -0.550
     - not read
     - not read
     - 868
     - not run
     - not read
   * - station 25 (station_25_first_route_of_present_rtl)
     - RTL ddb5918, flow 7b48eb7, 30%
     - GDS (route ended at iteration 11), sign-off
     - -0.243
     - not read
     - -0.024
     - 773
     - 488
     - 786,020
   * - station 26 (station_26_router_congestion_in_placement)
     - RTL ddb5918, station 25's floorplan
     - global placement, stopped by a placer crash
     - not read
     - not read
     - not read
     - not run
     - --
     - not read
   * - station 27 (station_27_28_crossbar_spread)
     - RTL ddb5918, station 25's placement, builder cells padded (4710d68)
     - detailed route, stopped after iteration 3 (21,930 markers)
     - -0.221
     - -43.4
     - +0.03
     - 818
     - --
     - not read
   * - station 28 (station_27_28_crossbar_spread)
     - RTL ddb5918, crossbar widened in global placement and padded (4710d68)
     - detailed route (1 marker after 24 iterations, no diode repair); stopped in the final report
     - -0.133
     - -41.7
     - +0.03
     - 0
     - 1 (router)
     - not read
   * - station 29 (station_29_top_32_rtl_mends)
     - RTL 22eb605, flow 9091b7a, 30%
     - GDS (10 router markers after 24 iterations, no diode repair), sign-off
     - -0.278
     - -0.528
     - -0.039
     - 0
     - 10
     - 789,630
   * - top 16 (top_16_sram_buffers)
     - bd8bba7, views of station 15
     - detailed route, stopped in iteration 13
     - +0.103
     - 0.0
     - +0.150
     - 869
     - 835
     - not read
   * - top 17 (top_17_routed)
     - 51af788, views of station 16
     - GDS, sign-off
     - -0.424
     - -2.7
     - -0.057
     - 304
     - 154
     - 208,003
   * - top 19 (top_19_signoff_modes)
     - f49193d, views of station 18
     - GDS, sign-off
     - -0.253
     - -0.5
     - +0.063
     - 707
     - 303
     - 220,170
   * - top 24 (top_24_reset_input_delay)
     - 0bced08, abstract of station 24's placement
     - detailed route, 251 markers; machine stopped before the GDS
     - +0.228
     - not read
     - +0.148
     - 753
     - 251
     - not read
   * - top 25 (top_25_north_segment_pins)
     - fbb9836, abstract of station 25's placement
     - detailed route, stopped in iteration 15 (312 markers)
     - +0.139
     - not read
     - +0.153
     - 737
     - 312
     - not read
   * - top 26 (top_26_on_station_25)
     - 271626d, abstract of station 25's placement, views of station 25
     - GDS, sign-off
     - -0.455
     - not read
     - -0.410
     - 622
     - 163
     - 227,500
   * - top 27 (top_27_on_routed_views)
     - RTL ddb5918, flow 982d9fd with a route adjustment trial, views of station 25
     - GDS, sign-off in part (timing, routing, antenna)
     - -0.254
     - not read
     - +0.044
     - 725
     - 238
     - not read
   * - top 28 (top_27_on_routed_views)
     - as top 27, segment pins one a gcell row (trial)
     - global route
     - -0.074
     - not read
     - +0.150
     - 762
     - not run
     - not read
   * - top 29 (top_29_31_ring_pin_and_diodes)
     - RTL ddb5918, views of station 25, CTS buffer distance, diodes (trial)
     - global route, stopped in the diode repair (ODB-0373)
     - not read
     - not read
     - not read
     - 1,074
     - not run
     - not read
   * - top 30 (top_29_31_ring_pin_and_diodes)
     - as top 29, port-register delays, diodes on dont_touch nets (trial)
     - global route, stopped after 13,061 diodes (GRT-0232)
     - not read
     - not read
     - not read
     - 1,218
     - not run
     - not read
   * - top 31 (top_29_31_ring_pin_and_diodes)
     - RTL ddb5918, flow 64d0174, views of station 25
     - detailed route, stopped after iteration 13 (852 markers)
     - -0.237
     - -0.6
     - +0.151
     - 1,131
     - 852
     - not read
   * - top 32 (station_29_top_32_rtl_mends)
     - RTL 22eb605, flow 9091b7a, abstract of station 29's placement, views of station 29
     - GDS (final report's drop analysis left out), sign-off
     - -0.881
     - -3.927
     - -0.447
     - 994
     - 242
     - not read
   * - top 12 (top_12_first_clean_route)
     - 1cffd40 with w4's padding, views of station 09
     - GDS, sign-off
     - -0.759
     - -9.1
     - -0.006
     - 208
     - 162
     - 206,400
   * - top 13 (top_13_port_buffers_and_margins)
     - 712ff4e, views of station 09
     - GDS, sign-off
     - -0.385
     - -3.0
     - +0.348
     - 215
     - 134
     - 213,650
   * - top 14 (top_14_port_register_root)
     - 9bf3164, views of station 09
     - GDS, sign-off
     - -0.585
     - -6.8
     - +0.376
     - 212
     - 181
     - 214,735

Slack in the last rows comes from different sources: station 05 is read by
the flow after its repair at global route, station 06, station 08, station 09,
station 15, station 16, station 17, station 18, station 25, station 29, top 07, top 08, top 12, top 13, top 14, top 17, top 26, top 27 and top 32 by the sign-off command with extracted parasitics, top 06 by the
flow after the clock tree, station 07 after placement and top 09 by the
flow after its repair at global route. Trials u50, u40 and u33 and station
11 are read by the flow after the clock tree, station u20, station 13,
station 14, station 24, station 27, station 28, top 16, top 24, top 25, top 28, top 31, the top trials and top 11 after the repair at global route.
DRC counts the sign-off command's router markers, for top 11, w3, w4,
station 14, top 16, top 17, top 24 and top 25 the router's own after their last whole iteration.
