==================================================================
spc_top runs 27 and 28: the top on the routed partition's views
==================================================================

1 Runs
======

Run top_27 builds the top of the present RTL (ddb5918) from synthesis on
the routed views of run station_25 (``build/spc_station/views``, each
corner written in a session of its own), as ``make signoff`` builds it,
in a build folder of its own (``make top-grt
TOP_BUILD=.../top27/spc_top TOP_CORES=6``, then ``make top-route`` with
``TOP_ROUTE_CORES=12``). Run top_26 had been built on the abstract of the
placed partition, whose clock reached the flops 0.84 ns earlier than the
routed view's, and missed hold by -0.410 ns at the partitions' inputs.

Run top_27 also carried a trial in ``pre_global_route.tcl``: each
partition's outline, less one gcell at every side, got a global-route
adjustment of 1.0 on met1 to met4, so that the segment nets could not
change track over the partition on met4. Run top_28 restarted from run
top_27's floorplan with a second trial in ``pins.tcl``: the segment pins
spread over both east partitions, 300 um clear of the channel, one pin to
a gcell row that no met5 strap touches (258 such rows, against 151 rows
under the south-east partition alone for 162 pins). Both trials were
judged at global route.

2 Global route
==============

The table compares the global routes after their repair. Both runs used the flow of commit 982d9fd with their trial file.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - top_26 (abstract)
     - top_27 (routed views)
     - top_28 (pins one a row)
   * - Hold buffers inserted after the tree
     - not kept
     - 909
     - 1,092
   * - Setup after the repair at global route
     - +0.155 ns
     - -0.468 ns, 5 endpoints (``scan_out[14]``)
     - -0.074 ns, 2 endpoints (``scan_out[14]``)
   * - Hold after the repair at global route
     - +0.150 ns
     - +0.143 ns
     - +0.150 ns
   * - Overflow, met5 / met4 / total
     - 368 / 209 / 622
     - 440 / 233 / 725
     - 433 / 329 / 762
   * - Segment nets with met4 guides over a partition
     - not counted
     - 23 of 162
     - 58 of 162

The region adjustment changed nothing: met4's resource stayed at 376,177
tracks, the same as in run top_26, because the partition's obstruction had
already left it none there, and the global route crossed those gcells in
overflow all the same. In run top_27, 15 of the 23 nets with a met4 jog
over the partition had their pin in one of the 31 gcell rows that held two
pins; in run top_28 no row held two pins and 58 nets jogged. A typical
one, ``seg_data[100]``, leaves its port buffer at the strip edge in its
pin's gcell row, climbs to met5 one row lower, runs the partition's width
there and changes row on met4 at x = 3,905 um, 40 um before its pin. The
cause lies where the nets enter met5 at the strip edge, not in the pin
rows; it was not found within the session. Neither trial is taken, and
both files are as before.

3 Detailed route of run top_27
==============================

The detailed route of run top_27 ran its 20 iterations on twelve threads
in 1 h 17 min, with no diode repair (the committed top settings):

    34,235  18,195  16,112  5,413  3,118  2,409  1,839  1,517  1,177
     1,050     648     427    361    354    281    262    234    408
       279     224

Of the 224 markers 167 net entries name segment nets (met4 shorts with the
partition's obstruction and straps, met5 shorts and spacing at the east
pins, as in run top_26), and a new group of 43 lies on the top edge of
SRAM 5 (x = 2,300 to 2,400 um, y = 1,300 to 1,340 um), where
``item_data[350]`` and a repair buffer's net short to the macro's
obstruction on met2 and met3, inside its top edge. Run top_26 ended with 140 markers on five threads
over a different placement.

.. figure:: top_27_routing.png

   The routed top of run top_27, drawn by the flow's final report and
   shrunk three times (``scripts/shrink_png.py``).

4 Sign-off of run top_27, in part
=================================

With the top's final database of run top_27 in ``build/spc_top`` and the
partition of run station_25, ``signoff run signoff/spc_top.toml --only
parasitics,slack,clocks,electrical,routing,antenna`` ended SIGNOFF
PARTIAL. DRC, LVS and the checks of function, logic and project were not
run on this top, so it is not a layout of record. The table sets its
figures beside those of run top_26.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - top_27 (routed views)
     - top_26 (placed abstract)
   * - slack, hold
     - met in both modes at every corner, worst +0.044 ns at
       ff_n40C_1v95
     - -0.410 ns (ss), -0.390 ns on 111 endpoints (ff)
   * - slack, setup at ss_100C_1v60
     - -0.084 ns on 1 of 6,796 register endpoints (mirror filter into
       ``u_ranker/past_fourth[4]``) and -0.254 ns on the output
       ``scan_out[14]`` from ``u_station_3/scan_out[2]``, mode func
     - -0.455 ns on 4 endpoints
   * - clocks
     - port skew 0.935 ns on 104 of 170 port registers (ranker outputs
       late, 7.47 against a mean of 6.54 ns); clock slew 385 ps on 67 of
       2,542 pins at tt_025C_1v80
     - 0.844 ns on 114; 299 ps on 66
   * - electrical, ss_100C_1v60
     - 311 slew pins (``ring_clk`` pin 1.799 ns), 12 load pins
     - 356 and 17
   * - routing
     - 238 router violations, 54 shorts
     - 163 and 38
   * - antenna
     - 1,740 nets
     - 1,659

5 Outcome
=========

Built on the routed views, as ``make signoff`` builds it, the top meets
hold at every corner in both modes: the -0.410 ns of run top_26 came from
the placed abstract's early clock, as its record said. Setup is within
0.084 ns inside the top and 0.254 ns on one scan output. The segment nets'
jogs over the south-east partition and the new spot on SRAM 5's top edge
stay open, with port skew, clock slew, the ``ring_clk`` pin's slew and the
antennas (signoff/pending).
