=============================================
spc_station run 08: route of the new netlist
=============================================

1 Run
=====

The netlist of run station_07 (45,393 logic cells) was taken through the
whole flow in the outline of 1,349.18 x 1,653.76 um (25% starting
utilization, density 0.35), with four threads and eight for detailed
routing. Two stages had to be run again.

2 Faults and Fixes
==================

- Global routing ended its 30 congestion iterations with 1,165 overflow,
  then went on dropping the wider clock rule from one gated clock root at
  a time, 30 more iterations each::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_slot\[3\].u_slot\/g_bin\[11\].bin_clk

  After 40 minutes it had dropped five and was stopped. The partition's
  tree now gets no wider rule (``-apply_ndr none``), as the top's has.
- The flow ends each incremental route after a repair without
  ``-allow_congestion``. After the design repair that route spent over 50
  minutes on the old overflow and was stopped; without the repair the
  flow stopped at the first incremental route::

    [ERROR GRT-0116] Global routing finished with congestion.

  ``flow/spc_station/pre_global_route.tcl`` now gives the incremental
  routes the main route's allowance (``flow/common/allow_congestion.tcl``),
  and the route after the design repair took 16 seconds.
- The timing repair after global routing took 16 minutes to move the worst
  setup slack from -0.819 to -0.740 ns. Diode repair with its margin then
  placed 6,893 diodes, and its own reroute of their nets, which takes no
  allowance, ran single-threaded for over 15 minutes and was stopped. The
  partition's global route now skips both repairs: diodes are placed after
  detailed routing, with two more rounds of routing, and timing rests on
  the repair after the clock tree. Detailed routing runs 8 iterations.

A trial of the same netlist in the larger outline of run station_06
(1,489.48 x 1,770.72 um, 21% starting utilization) routed globally with no
overflow.

3 Global Route
==============

The global route reads::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            411104        284678           69.25%             1 /  0 / 21
  met2            430826        356967           82.86%             0 /  1 / 41
  met3            358079        216407           60.44%             5 /  1 / 531
  met4            243193        173852           71.49%             2 /  4 / 572
  Total          1443202       1031904           71.50%             8 /  6 / 1165

In the run with repair, the worst setup slack after it stood at -0.740 ns
on 893 endpoints at ss_100C_1v60, all into the candidate builder
(``u_builder/candidate[4]``).
