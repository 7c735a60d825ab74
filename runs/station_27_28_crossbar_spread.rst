==================================================================
spc_station runs 27 and 28: the builder's crossbar spread
==================================================================

1 Runs
======

Both runs take the netlist and floorplan of run station_25 (RTL ddb5918,
30% outline) again, in build folders of their own, against the corner
where run station_25's detailed route left 440 of its 488 violations.

The unit map of run station_25 (``scripts/unit_map.tcl`` and
``scripts/unit_map.py``, now ``make station-unit-map``; builder red, hit
buffer green, slots blue, router markers as black crosses) shows the
candidate builder and the hit buffer over the whole south half of the
partition, and the markers where the hit buffer's column along the west
edge meets the builder. The nets in the markers are the builder's first
stage: each anchor's row of the pair matrix ANDed with the layer flags
and ORed, in 6,082 cells of four or more inputs (a22o, a22oi, a221oi,
nand4, o22ai and the like; 1,100 of them in the corner), and the pair
bits and layer flags that feed them. The cells there cover 19% to 37% of
the area, so the corner is bound by the wires that gather on those cells'
pins, not by the cells.

* Run station_27 pads those 6,082 cells by two sites on each side in every
  legalization (``placement_padding.tcl``), from detailed placement on.
  Global placement does not read such padding (run station_26's probe), so
  the cells keep their places and only move apart locally.
* Run station_28 also places them, in global placement, as their drive-2
  twins (``builder_inflate.tcl``, 6,023 cells of drive 1, 30,000 um2 more
  cell area, 1.1 to 2 times as wide), and gives each its own master back
  before legalization, so that the placer spreads the crossbar over more
  rows; the padding follows as in run station_27. Its first attempt held
  the twins dont_touch and stopped in the placer's timing repair
  (RSZ-3006, a buffer before a dont_touch load); the twins are now free,
  and a twin that the repair resized also gets the builder's master back.

Both runs also carry the port-register delay cells (``port_register_skew
.tcl``) from the clock tree on: run station_27 without them (its tree had
been built), run station_28 with them.

.. figure:: station_25_unit_map.png

   Run station_25: placed cells by unit and the detailed route's 537
   markers after iteration 11 (black), shrunk twice.

.. figure:: station_28_unit_map.png

   Run station_28: placed cells by unit after the widened global
   placement, shrunk twice.

2 Global route
==============

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - station_25
     - station_27 (padding)
     - station_28 (widened, padding)
   * - HPWL after detailed placement
     - 4.881 m
     - 4.888 m
     - 4.921 m
   * - Global route overflow
     - 773 (met3 398, met4 369, met2 6)
     - 818 (met3 375, met4 443)
     - 0
   * - Usage
     - 62.93%
     - 63.06%
     - 61.40%
   * - Wire length
     - 8.275 m
     - 8.300 m
     - 8.051 m
   * - Setup after the repair at global route, ss_100C_1v60
     - -0.368 ns, 8 endpoints
     - -0.221 ns, 39 endpoints
     - -0.133 ns, 7 endpoints (``u_hit_input/step_late``)

3 Detailed route
================

The router's markers after each iteration (station_25 with 14 threads,
the two runs here with 10; the router's result did not change with the
thread count in run station_25):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Iteration
     - station_25
     - station_27
     - station_28
   * - 0
     - 104,293
     - 103,044
     - 97,919
   * - 1
     - 69,812
     - 70,116
     - 67,226
   * - 2
     - 66,539
     - 65,298
     - 63,472
   * - 3
     - 22,937
     - 21,930
     - 18,853
   * - 4
     - 10,209
     - stopped
     - 5,793
   * - 5
     - 5,544
     -
     - 2,073
   * - 6
     - 3,642
     -
     - 1,144
   * - 7
     - 2,385
     -
     - 822
   * - 8
     - 2,038
     -
     - 630
   * - 9
     - 1,651
     -
     - 439
   * - 10
     - 954
     -
     - 227
   * - 11
     - 537 (route ended)
     -
     - 208
   * - 12
     -
     -
     - 139
   * - 13
     -
     -
     - 114
   * - 14 to 17
     -
     -
     - 94, 94, 7, 7
   * - 18 to 24
     -
     -
     - 5, 4, 4, 1, 1, 1, 1

Run station_27 followed run station_25 at every iteration, as its global
route had foretold, and was stopped after iteration 3 to give its threads
to run station_28. In run station_28 an iteration took about 3 minutes
from iteration 10 on, against 15 to 18 in run station_25. After iteration
10 its markers lay in two spots, 102 at x = 850 to 900 um, y = 450 to
500 um, and 116 at x = 100 to 150 um, y = 550 to 700 um, on hit buffer and
builder nets, met1 and met2 shorts and spacing.

The first detailed route of run station_28 ended after its 24th iteration
with one marker, in 4,559 s on 10 threads. The flow's diode repair then
found 1,444 nets over the ratio and placed 2,581 diodes, and the second
detailed route that the flow runs after it started again from 133,350
markers and came down more slowly than the first (55,140, 48,247, 28,938,
19,348, 15,781 and 13,533 after iterations 1 to 6, about 7 minutes each).
It would not have ended within the session, and the flow writes no
database between the two routes, so it was stopped and the first route
was run again from the same global route with the repair left out
(``STATION_SETTINGS="SKIP_ANTENNA_REPAIR_POST_DRT=1"``), to leave a routed
database for the ECO stage and sign-off. It followed the first route's markers at every iteration and again ended with one marker after iteration 24. The machine stopped while the flow wrote its final report, before the GDS and the timing views, and the build folder did not outlive it.

4 Outcome
=========

Widening the crossbar's four-input cells in global placement took the
global route's overflow from 773 to 0 and let the first detailed route end
with one marker, where run station_25 had stalled at 537 markers. The
flow's diode repair after detailed routing is not usable on this netlist:
it restarts the router from 133,350 markers. Run station_28 left no
database: its final report, GDS, views and sign-off were not reached
before the machine stopped. Antenna repair stays open, as do size, goals
and the 50% start (``signoff/pending``).
