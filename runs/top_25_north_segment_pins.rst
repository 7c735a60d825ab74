==================================================================
spc_top trial 25: segment output pins on the north edge
==================================================================

1 Change
========

In run top_24, 206 of the 251 router markers were on the segment output
nets, whose met5 pins on the east edge lie over the south-east partition.
Trial top_25 (branch top-25, commit fbb9836) puts the 162 segment pins on
met2 at the north edge, above the SRAM columns (segment 0 over the west
column, segment 1 over the east one), and lets the flow place their port
buffers; everything else is as in run top_26 (commit 271626d, abstract of
run station_25's placed partition). It was built beside run top_26 from
the same abstract, to the same stage.

2 Figures
=========

Both runs routed with five threads. Markers are the router's own count
after the iteration named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top_25, pins north
     - top_26, pins east
   * - Global route overflow (met5, met4, met2, met1)
     - 737 (623, 93, 20, 1)
     - 622 (368, 209, 43, 2)
   * - Setup and hold after the global-route repair
     - +0.139 ns, +0.153 ns
     - +0.155 ns, +0.150 ns
   * - Markers after iterations 10, 14 and 15
     - 569, 337, 312
     - 552, 274, 202
   * - Where the markers of iteration 15 are
     - 299 of 312 at y = 1,800 to 2,200 um, the top of region C23 below
       SRAM row 3 (``item_data`` nets, SRAM 6's pins, the ranker)
     - 163 on segment nets at the east edge; the rest beside SRAM row 2

3 Outcome
=========

Not taken. With the pins on the north edge the ranker and the segment
nets crowd the top of C23 and the bottom of SRAM row 3, where every net
to the north half of the die already passes; the trial had more markers
at every iteration and was stopped in iteration 15 of 19, when run top_26
had ended at 140. The segment nets over the south-east partition stay an
open item of run top_26 (its record gives their cause).
