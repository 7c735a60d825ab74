==================================================================
spc_top runs 29 to 31: the ring_clk pin, port registers and diodes
==================================================================

1 Runs
======

All three rebuild the top from its floorplan on the routed views of run
station_25, as run top_27 did (``make top-grt TOP_BUILD=...`` in folders
of their own). Run top_27 had carried a route adjustment trial in its
global route, so the overflow figures below are compared among these
three runs only.

* Run top_29: rows kept at the west end of the west partition channel
  (40 um) for the ring and reset pin buffers; the tree builder given a
  buffer distance of 250 um; the diode repair after the global route in
  two rounds.
* Run top_30: as top_29, with the island 100 um long, no buffer distance,
  the early port registers behind delay cells (``port_register_skew.tcl``)
  and the diode repair releasing dont_touch nets.
* Run top_31: as top_30, without the diode repair, and with the
  ``ring_clk`` pin buffer driving a second buffer that is the tree
  builder's root.

2 Findings
==========

The ring_clk pin buffer
    ``htree.tcl`` places it beside the pin (x = 6.3 um), but the tree
    builder moves the driver of each root net that it is given to the
    centre of that tree's sinks, with or without dont_touch: after
    ``clock_tree_synthesis`` it stood at x = 1,976 um in runs top_27,
    top_29 and top_30 (a session of its own on run top_31's placed
    database showed the move at that command). The pin then drove the
    2 mm wire, 1.8 ns of slew at ss_100C_1v60 against 1.0 ns in run
    top_27. The island of rows was therefore not what was missing. With a
    second buffer as the root, the pin buffer stays at x = 6.4 um (run
    top_31) and drives the wire to the root at x = 1,976 um.

The buffer distance
    With ``-distance_between_buffers 250`` the worst slew at a clock sink
    was 0.553 ns against 0.608 ns in run top_27, with 61 pins over 0.25 ns
    at ss_100C_1v60 in both (placement parasitics). It is left out.

Port registers
    On run top_30's tree 172 port registers of clk arrived at a mean of
    8.011 ns, the earliest 0.687 ns before it (the H-tree's port root
    registers); five delay cells, each chosen by timing, brought the worst
    distance from the mean to 0.297 ns (placement parasitics), within the
    top's 0.5 ns. Run top_31 gave the same figures.

Diodes after the global route
    Run top_29 stopped at its first diode on an H-tree leg (ODB-0373, a
    dont_touch net). In run top_30, with those nets released during the
    repair, the first round found 2,548 violations and placed 13,061
    diodes, and the incremental route that follows stopped on congestion
    (GRT-0232). With trials x3 of run top_14 and run top_06 that is the
    third failure of this repair at the top; it stays left out, and the
    top's antenna violations stay open.

3 Global route
==============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top_29
     - top_30
     - top_31
   * - Overflow after the repair
     - 1,074 (met4 509, met5 416, met2 146)
     - 1,218 (met5 573, met4 509, met2 126), before the diodes
     - 1,131 (met4 523, met5 475, met2 121)
   * - Where
     - SRAM row 2's top edge (x 1,400 to 2,600 um, y 1,200 to 1,400 um)
       and the segment nets at the east edge
     - the same
     - the same
   * - Setup after the repair, ss_100C_1v60
     - --
     - --
     - -0.237 ns on 7 endpoints (``scan_out[2]``)
   * - Hold after the repair
     - --
     - --
     - +0.151 ns

On run top_31's global route, with the flow's global-route parasitics at
ss_100C_1v60, the ``ring_clk`` port's slew is 0.090 ns (1.360 ns on run
top_27's global route), the pin buffer drives the 2 mm wire to the root
buffer with 0.491 ns, and the top's worst slew is now elsewhere: 4.47 ns
at ``u_ranker/select_ready``'s clock pin. The select registers' delay cells
(``flow/spc_top/post_cts.tcl``) are grouped by the leaf net that clocks
them, and on this tree one leaf held ``select_ready`` 660 um east of
``select[22]``, so ``select_clock_delay_5`` (a clkdlybuf4s50_2) drives that
span. The cells need grouping by place as well; not yet done.

4 Detailed route
================

Run top_31's detailed route ran on 5 threads beside the partition's
route: 34,770, 20,068, 18,541, 7,559, 4,343, 3,110, 2,537, 2,159, 1,952,
1,719, 1,360, 1,093, 948 and 852 markers after iterations 0 to 13, most
of them at SRAM row 2's top edge (x 1,800 to 2,600 um, y 1,200 to
1,400 um) and none of the first 3,110 on the segment nets. An iteration
then took about 15 minutes, and the route could not have ended and been
judged within the session, so it was stopped there. The top's sign-off
figures stay those of run top_27.
