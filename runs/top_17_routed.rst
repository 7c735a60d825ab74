=====================================================
spc_top run 17: routed on the views of run station_16
=====================================================

1 Run
=====

Run top_17 is the first top routed to the end on the views of a partition
with the present RTL (run station_16). It was built with the flow of
commit 51af788: buffers beside the SRAMs' ``dout0`` outputs, a clock delay
cell ahead of the ranker's select registers, and ``win_close`` on the
port-register root. Its stages up to global route are described in the
record of run top_16 (section 5): 304 overflow, 227 of it on met4, and
+0.167 ns of setup and +0.127 ns of hold after the repair.

The detailed route took 1 h 05 min with twelve threads and counted::

  iterations 0 to 9    33,145  17,883  16,884  6,247  3,437  2,072  1,552  1,187  1,053  819
  iterations 10 to 19     544     348     309    282    280    272    229    389    158  154

against 32,965 to 181 in run top_14. Of the 154 markers, 126 are shorts
and 28 spacing faults, 108 of them on met4 and met5. 86 lie east of
x = 3,500 um between y = 1,000 and 1,500 um, on the segment nets of the
highest pins where they jog south over the south-east partition
(``seg_data[146]`` to ``seg_data[158]``), as in run top_14. The other 64
lie between x = 2,000 and 3,000 um at y = 1,000 to 1,500 um, beside the
top edge of SRAM row 2 where the mirror filter and the ranker gather, on
met5 shorts of two mirror-filter nets at y = 1,205 um and on the wires
along SRAM 5's west edge. The wire length is 4.07 m with 165,276 vias.

The routed layout is in ``top_17_routing.png``, drawn by the flow's final
report, with the router's markers in white.

2 Sign-off
==========

``signoff run signoff/spc_top.toml`` on this top and the partition of run
station_16 gave SIGNOFF OPEN. The table below compares it with run top_14,
the last signed-off top, built on the older partition of run station_09.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - top_14
     - top_17
   * - Routing rule faults / shorts (sign-off's count)
     - 181 / 44
     - 171 / 39 (154 by the router's count)
   * - Port skew, ``clk``, ss_100C_1v60
     - 0.448 ns
     - 0.461 ns (at most 0.5)
   * - Setup WNS, ss_100C_1v60
     - -0.585 ns, 32 endpoints
     - -0.424 ns, 9 of 6,796 endpoints
   * - Hold WNS
     - +0.058 ns (ff_n40C_1v95)
     - -0.057 ns in shift mode at ff_n40C_1v95, 2 endpoints
   * - Slew / capacitance pins over, ss_100C_1v60
     - 799 / 205
     - 876 / 9
   * - Clock slew, tt_025C_1v80
     - 453 ps, 417 pins
     - 543 ps, 469 of 2,542 pins
   * - Antenna nets
     - 1,836
     - 1,685
   * - LVS shorts
     - 14
     - 12
   * - KLayout DRC markers in the top
     - 28
     - 32 (3 m1.2, 2 m3.2, 27 m5.2)

The setup misses are the select paths again, now 9 endpoints from the
mirror filter's ``hold_data`` registers into ``u_ranker/select``, worst
-0.424 ns. The two hold misses are new: in shift mode
``ring_in_data[5]`` reaches ``u_top_ring/u_node/access_address[5]`` 0.036
ns early at tt_025C_1v80 and 0.057 ns early at ff_n40C_1v95. In shift mode
the ring node runs on ``clk`` and its inputs count from ``clk``'s mean
arrival, but the flow's constraints false-path the ring inputs to ``clk``,
so the flow never repairs hold on them. Run top_14 met hold there
without a repair. The SRAM
outputs are no longer the capacitance fault (9 pins, worst a hold buffer
at 108.1 fF and ``dout1[25]`` of SRAM 6 at 33.24 fF, against 205), but the
slew faults remain on the mirror filter's and ranker's long nets, worst
``din0[8]`` of SRAM 1 at 1.751 ns. The clock slew sits on the capture
clocks, worst ``u_template_store/g_capture[4].captured[24]``. The power
of the workload reads 232.3 mW at tt_025C_1v80 against 112.9 mW in run
top_14. The partition's own sign-off reads about 30 mW in both runs, and
the difference, close to four partitions, was not traced. The check ``levels`` stays open because the partition's own
sign-off (run station_16) is OPEN.

3 Trial top_18: calibrated wire parasitics at the top
=====================================================

The partition's repairs now read layer capacitance scaled to the sign-off
extraction (run station_17). On top_17 the top's own nets above 20 fF
read a median 1.18 times the global-route estimate at ss_100C_1v60 (1.08
at tt_025C_1v80, 0.96 at ff_n40C_1v95), close to the partition's 1.22,
1.10 and 0.97. Trial top_18 took the flow of commit 2d27e3e, with the
calibrated values at both levels, on the views of run station_17 to
global route. The repair after the tree left -2.471 ns and the one after
global routing -2.267 ns with 2,314 endpoints short, the worst at both
a reset pin reached from ``rst_n`` through the reset synchronizer's test
bypass::

  rst_n (in)                                     1.075    8.227
  u_reset_sync/_1_/X (sky130_fd_sc_hd__mux2_8)   0.420   12.338
  u_template_store/g_capture[4].captured[17]$_DFF_PN0__far/RESET_B    15.102
  max_delay 12.475, library recovery time 0.358, slack -2.270

The input delay of ``rst_n`` counts from the mean clock arrival (7.152 ns
here), so the path had 5.3 ns for its pin-to-flop tree, which the repair
with the larger capacitance did not reach. The global route kept 491
overflow (389 on met4). The trial was stopped as its detailed route
began, and the top keeps the platform's values. In run top_17 the same
reset paths met their bound at the repair after the tree (+0.004 ns at
``u_station_3/rst_n``), and in its sign-off only the nine select paths
miss setup.

4 Not done
==========

The top has no diode repair, no repair on the routed database, and the
segment nets over the south-east partition keep their markers. Its
repairs read the platform's wire parasitics, about a sixth below
sign-off's extraction at ss_100C_1v60. No top is built on the views of
run station_17.
