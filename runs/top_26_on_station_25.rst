==================================================================
spc_top run 26: the top on the partition of run station_25
==================================================================

1 Run
=====

Run top_26 is the top of the present RTL (ddb5918) with the flow of
commit 271626d: segment pins on met5 at the east edge, the ``ring_clk``
pin buffer, split clock leaves and the resets timed from the pin. It was
built beside run station_25, on the abstract of that run's placed
partition with a clock tree of its own and no repair (``make top-route
TOP_CORES=5 TOP_ROUTE_CORES=5
TOP_STATION_DIR=build/spc_top/station_abstract``), and finished with that
run's GDS (``make top-final`` with the same ``TOP_STATION_DIR``). The
detailed route ran on five threads, where the committed setting is
twelve; the router's result depends on it.

2 Flow
======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Stage
     - Figure
   * - Clock tree
     - H-tree of 14 buffers to 206 top sinks; 284 split leaf buffers;
       setup +0.121 ns and hold +0.150 ns after the tree's repair
   * - Global route
     - 622 overflow (met5 368, met4 209, met2 43, met1 2)
   * - Repair after the global route
     - setup +0.155 ns, hold +0.150 ns
   * - Detailed route (5 threads, 1 h 33 min)
     - 35,260 markers after iteration 0, 202 after iteration 15, 140 at
       the end of iteration 19 and two diode repairs

.. figure:: top_26_routing.png

   The routed top of run top_26, drawn by the flow's final report and
   shrunk three times, with the router's markers in white at the segment
   pins on the east edge.

Of the 140 markers, 162 net entries name segment nets: the nets run on
met5 over the south-east partition from the column to their pins, and
where two of them want the same met5 track the router jogs on met4 over
the partition, through its obstruction and the supply straps. Beside the
column, the strip that the partition leaves (about 185 um) carries the
template rows to the east partitions as well, so the segment nets find no
room there to change track on met4 before they leave the column.

3 Sign-off
==========

``signoff run signoff/spc_top.toml`` on this top and the views of run
station_25 gave SIGNOFF FAIL with 20 checks passing.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Run top_26
     - Run top_19
   * - crossings
     - FAIL: 9 crossings from the top's ring node to partition 0's ring
       inputs, whose view now carries a clk hold arc (shift mode's budget)
       beside the ring_clk ones; listed since in ``signoff/spc_top.toml``
       and passed in ``--only crossings``
     - passed
   * - routing, drc, lvs
     - 163 violations and 38 shorts (155 at the segment nets, 8 in one
       spot at SRAM row 2's top edge, x = 2,000 um, y = 1,342 um); 36 DRC
       markers in the top (33 m5.2 at the
       segment nets) and 141 inside the partition's GDS; 12 LVS shorts
     - 303 markers, 55 DRC, 16 LVS shorts
   * - slack
     - setup -0.455 ns on 4 of 6,796 endpoints (mirror filter into
       ``u_ranker/past_fourth``); hold -0.410 ns at ss_100C_1v60 and
       -0.390 ns on 111 endpoints at ff_n40C_1v95, at the partitions'
       inputs (``win_bx`` and others)
     - -0.253 ns; hold +0.063 ns
   * - clocks
     - port skew 0.844 ns on 114 of 170 port registers (the ranker's
       outputs late, 7.56 against a mean of 6.72 ns); clock slew 299 ps
       on 66 of 2,542 pins at tt_025C_1v80
     - 0.702 ns on 6; 517 ps on 355
   * - electrical
     - 356 slew pins at ss_100C_1v60, worst the ``ring_clk`` pin at
       1.883 ns; 17 load pins (an H-tree buffer at 1,124 fF, SRAM
       ``dout1``)
     - 191 and 18
   * - antenna
     - 1,659 nets
     - 1,719
   * - levels
     - the partition's GDS has no passing run of its own
     - the same
   * - record
     - FAIL: ``runs/signoff.csv`` holds run top_19
     - --

The hold misses come from building the top on the placed partition's
abstract: its clock tree had no split leaves and no repair, so the
partition's clock pin reached its flops at 1.08 ns in the fast view
against 1.92 ns in the routed view, and the routed view asks 0.48 ns more
hold at ``win_bx`` (1.27 against 0.79 ns at ff_n40C_1v95). The top,
balanced and repaired against the abstract, then misses hold at those
inputs by about that much. A top built on the routed views, as ``make
signoff`` builds it from a clean checkout, does not carry this error.

4 Outcome
=========

The pair station_25 and top_26 is the first full layout of the present
RTL and is not signed off. The top's own open items are the segment nets
over the south-east partition (the cause above), the region at SRAM row
2's top edge, setup on the mirror filter paths, the ranker's port skew and
the ``ring_clk`` pin's slew, now 1.883 ns through the pin buffer where
run top_19 read 1.538 ns without it.
