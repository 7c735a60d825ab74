==================================================================
spc_station run 26: global placement driven by the global router
==================================================================

1 Run
=====

Run station_26 is a placement trial on the netlist and floorplan of run
station_25 (RTL ddb5918, 30% outline), copied into a build folder of its
own, aimed at the candidate builder's corner where run station_25 left 440
of its 488 route violations. The corner is not dense in cells: from x = 75
to 125 um and y = 200 to 425 um the placed cells are mostly ``a22o_1``,
``a221oi_1``, ``a22oi_1`` and ``nand4_1``, the anchor row multiplexer that
reads one 40-bit row of the hit buffer's pair matrix (``near``, 1,600 bits
from 780 pair flops, each bit feeding two multiplexer inputs). The cell
area there is 19% to 37% of the tile, against up to 61% elsewhere, so the
corner is bound by wire, not by cells.

In run station_25 the placer's routability mode, on its own congestion
estimate, found 13.6% to 14.5% of all tiles over capacity, stopped after
ten iterations at a weighted congestion of 1.28 against its target of
1.01, and inflated cells everywhere rather than in the corner. The trial
asked the global router itself for congestion (``global_placement
-routability_use_grt``), with the same layer adjustments as the global
route stage set before placement (met1 and met2 0.20, met3 0.20, met4
0.10), so that the placer would see the overflow where the router later
found it.

2 Result
========

The router-driven estimate found more overflow, not less, and spread over
the whole partition, and each iteration raised the target density:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Routability iteration
     - overflow H / V
     - tiles over capacity
     - weighted congestion
     - target density after it
   * - 1
     - 911 / 2,231
     - 12,005
     - 1.79
     - 0.38
   * - 2
     - 557 / 1,421
     - 11,142
     - 1.48
     - 0.44
   * - 3
     - 426 / 1,477
     - 11,451
     - 1.39
     - 0.52
   * - 4
     - 364 / 1,369
     - 11,426
     - 1.34
     - 0.63
   * - 5
     - 367 / 1,356
     - 11,757
     - 1.33
     - 0.75
   * - 6
     - 424 / 1,586
     - 13,139
     - 1.37
     - 0.89, then 1.07 over the maximum

The placer then reverted to iteration 5 (target density 0.7455, so the
cells outside the corner were packed to three quarters), and its next
timing-driven step stopped with signal 8 in ``dpl::Opendp::pointOffMacro``
under ``rsz::RepairDesign::repairDriverSlew`` after 15 minutes. No
placement was written.

3 Outcome
=========

Not taken. Packing the rest of the partition to 75% to make room in one
corner would move the congestion, and the router-driven estimate does not
single out the corner either. The flow keeps the placer's own estimate.
The corner's cause is the pair matrix and its row multiplexer, which the
RTL places in one spot; spreading it needs either a change of the
candidate search (design review F1; runs station_20 and station_22 tried
two and were not taken) or padding on the multiplexer cells, which was
not run. The partition's route violations stay open at the figures of run
station_25.
