=====================================================================
spc_top run 19: the flow against the sign-off modes, H-tree on met4/5
=====================================================================

1 Change
========

Run top_19 is the top on the views of run station_18 (the frozen RTL of
commit eaa4b6d), with the flow of branch flow-modes (commit f49193d):

- The flow's own constraint mode, which leaves ``test_mode`` and
  ``scan_en`` free, now times the resets through the synchronizers' test
  bypass at the shift period, as shift mode does, and the ring ports'
  hold on ``clk`` with shift mode's budget, where it had false-pathed them
  (design review F4). Sign-off's shift mode bounds the resets by its own
  40 ns period.
- The top reads calibrated wire parasitics (1.18, 1.08 and 0.96 times the
  platform's capacitance at ss, tt and ff), as the partition does.
- The global route takes the H-tree's legs with a clock layer range of
  met4 to met5, and the clock nets below the H as signal nets for that
  step (F3).

Repairing each sign-off mode in an OpenSTA mode of its own was tried
first and dropped: a mode read in the session that built the clock tree
corrupted the heap (signal 11 in ``Sdc::makeClock``), and a scene added
after the first parasitic estimate stopped the estimator on a table sized
for the first scenes (``EstimateParasitics::setLayerRC``).

2 Flow
======

The global route kept 707 overflow (388 on met4, 247 on met5), against
304 in run top_17, at the same two places: the segment nets over the
south-east partition and the region beside SRAM row 2. Its repair, on the
calibrated estimate, ended at -0.268 ns at ``u_station_3/rst_n`` with hold
met by its 0.15 ns margin; with the platform's values and the reset
bypass at the functional period the calibrated trial top_18 had read
-2.267 ns there. The detailed route took 1 h 50 min on eight threads::

  iterations 0 to 9    35,056  19,302  18,071  7,336  4,169  2,619  2,071  1,625  1,518  1,223
  iterations 10 to 16     829     710     631    485    447    437    397
  diode repair, twice     926     479     303

.. figure:: top_19_routing.png

   The routed top of run top_19, drawn by the flow's final report and
   shrunk three times (``scripts/shrink_png.py``), with the router's
   markers in white: at the segment pins of the south-east partition and
   beside the top edge of SRAM row 2.

3 Sign-off
==========

``signoff run signoff/spc_top.toml`` on this top and the partition of run
station_18 gave SIGNOFF FAIL, only because the record of run top_17 in
``runs/signoff.csv`` no longer matched (cell area and the largest max
delay, now 52.475 ns for the resets in shift mode); the record now holds
run top_19. Every other failed check is open and listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run top_17
     - Run top_19
   * - Setup, func, ss_100C_1v60
     - -0.424 ns, 9 endpoints
     - -0.253 ns, 4 endpoints (mirror filter into the ranker)
   * - Hold, worst of both modes (ff_n40C_1v95)
     - -0.057 ns (shift, ``ring_in_data[5]``)
     - +0.063 ns
   * - Port skew, clk, ss_100C_1v60
     - 0.461 ns
     - 0.702 ns on 6 of 171 (mirror filter ``second_data``)
   * - Clock slew, tt_025C_1v80
     - 543 ps on 469 pins
     - 517 ps on 355 pins
   * - Slew / load pins, ss_100C_1v60
     - 876 / 9
     - 191 / 18 (``ring_clk`` port 1.538 ns; SRAM ``dout1``)
   * - Router markers (sign-off count)
     - 154 (171 faults, 39 shorts)
     - 303 (95 shorts)
   * - DRC / LVS shorts
     - 32 / 12
     - 55 / 16
   * - Antenna nets
     - 1,685
     - 1,719
   * - Power, tt_025C_1v80, workload
     - 232.3 mW
     - 233.3 mW

The power is explained (F8): sign-off counts each partition at the power
of its own run (29.95 mW) and each SRAM at the specification's 8 mW plus
the 3.1 mW of its typical view; run top_14's 112.9 mW lacked the four
partitions (119.8 mW).

4 Flow against sign-off
=======================

The flow's last timing, the repair after global routing on the
calibrated estimate, read -0.268 ns where sign-off reads -0.253 ns. The
flow's own extraction after routing (``6_final.spef``, the platform's
rules) reads each mode as below against sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack
     - Flow, own extraction
     - Sign-off
   * - func, setup, ss_100C_1v60
     - +0.188 ns
     - -0.253 ns
   * - func, hold, ff_n40C_1v95
     - +0.089 ns
     - +0.063 ns
   * - shift, setup, ss_100C_1v60
     - +3.721 ns
     - +3.745 ns
   * - shift, hold, ff_n40C_1v95
     - +0.089 ns
     - +0.063 ns

Hold and shift agree within 26 ps. Functional setup at ss does not,
because the final extraction uses the platform's nominal rules, which
read the capacitance about 1.18 times low at ss, while the repair's
estimate is calibrated and agrees within 15 ps.

5 H-tree
========

``make top-check`` on the routed database: 2 of the 11 legs from the clk
pin to the taps still hold wire below met4, 61 um on ``htree_west_1_net``
and 60 um on ``htree_trunk_spine_1_net``, where the detailed route passes
blockages on met4 (run top_17: 6 legs, up to 1,449 um). On the placed top
with calibrated estimates the taps arrive at 4.38 to 4.47 ns at ss.
Trial h1 gave each leg of up to 2,600 um one buffer: the taps arrived at
3.40 to 3.66 ns, but with 0.65 to 0.91 ns of slew at the H buffers, so
the stages stay at about 1,100 um (floorplan document, section 9.1).

6 Not done
==========

The top was not rebuilt on the new RTL (the slots' best pair and the
chip selects held off in test mode), so the scan shift check still sees
the chip selects active during shift on this top. The segment nets and
the region beside SRAM row 2 are unchanged, and no diode repair ran after
the global route.
