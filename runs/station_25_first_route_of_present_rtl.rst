=====================================================================
spc_station run 25: first routed layout of the present RTL
=====================================================================

1 Run
=====

Run station_25 takes the RTL frozen at ddb5918 through the whole flow at
the 30% outline (1,251.20 x 1,626.56 um), with the flow of commit 7b48eb7:
the clock leaves split at 0.12 ns, no diode repair after the global route,
the resets' input delay at the pin and the test controls false in the
flow's own mode. It started from an empty build folder on a new machine
(`make station-views`), with one change on the command line, below.

2 Flow
======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Stage
     - Figure
   * - Synthesis
     - 51,031 cells
   * - Global placement (4 threads)
     - 19 min 26 s
   * - Clock tree
     - 726 split leaf buffers (522, 201 and 3 in three rounds); setup
       +0.003 ns after the tree's repair
   * - Global route
     - 773 overflow (met3 398, met4 369, met2 6) at 62.93% usage, at most
       one or two tracks over in any gcell, in the candidate builder
   * - Repair after the global route
     - setup from -1.453 to -0.368 ns (8 endpoints, ``u_hit_input/step_late``),
       hold -0.021 ns
   * - Detailed route, first attempt (10 threads)
     - 104,293, 69,812, 66,539, 22,937, 10,209, 5,544, 3,642, 2,385, 2,038,
       1,651, 954, 537 and 485 markers after iterations 0 to 12; an iteration
       then took 15 to 18 minutes on a few threads, all in the builder's
       corner at x = 0 to 200 um, y = 200 to 500 um (met1 shorts and
       spacing), and the run was stopped in iteration 13
   * - Detailed route, second attempt (14 threads)
     - ``make station-views STATION_ROUTE_CORES=14
       STATION_SETTINGS="DETAILED_ROUTE_END_ITERATION=11
       SKIP_ANTENNA_REPAIR_POST_DRT=1"``: the same markers at every
       iteration (the router's result did not change with the thread
       count), 537 after iteration 11, 1 h 19 min; no diode repair after it

The second attempt ends the route early so that the pair could be judged
within its session; the committed settings (24 iterations and a diode
repair with a second route) were not run to their end.

.. figure:: station_25_routing.png

   The routed partition of run station_25, drawn by the flow's final
   report and shrunk four times (``scripts/shrink_png.py``).

3 Sign-off
==========

``signoff run signoff/spc_station.toml`` gave SIGNOFF FAIL with 19 checks
passing:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Run station_25
     - Run station_18 (first freeze, 25%)
   * - size
     - FAIL: 49,961 cells, buffers and ties aside, against the ceiling of
       48,000
     - 44,621
   * - routing, drc, lvs
     - FAIL: 488 violations (289 met1 shorts, 143 met1 spacing, 36 met2
       shorts), 440 of them at x = 0 to 200 um, y = 200 to 600 um (the
       builder's corner) and 44 in a second builder spot at x = 600 to
       800 um, y = 400 to 600 um; 140 DRC markers and 37 LVS shorts there
     - clean
   * - slack
     - setup -0.243 ns on 30 of 16,492 endpoints (hit buffer entries into
       ``superseded``); hold -0.024 ns on one builder endpoint at
       ff_n40C_1v95
     - -0.119 ns on 2; hold met
   * - clocks
     - port skew 0.801 ns on 3 of 392 port registers (the event counters,
       early); clock slew 342 ps on 31 of 8,141 pins at tt_025C_1v80
     - 0.520 ns on 1 of 390; 288 ps on 372 of 7,207
   * - electrical
     - 59 slew and 5 load pins at ss_100C_1v60, worst 3.315 ns at
       ``u_builder/_26601_``
     - 90 and 9
   * - antenna
     - 1,488 nets (no diode repair after either route)
     - 47 nets
   * - goals
     - die 2,035,152 um2 against 1,117,300
     - 2,231,220
   * - record
     - FAIL: ``runs/signoff.csv`` holds run station_18
     - --

The check ``record`` fails only because the record still holds run
station_18; it was not rewritten with a layout that fails routing and LVS.
Power is 31.9 mW, wire length 6.56 m. The clock slew fix of commit ad78f37
cut the pins over 150 ps from 372 to 31.

4 Outcome
=========

The partition is routed and judged, but not clean: its detailed route
was cut short in the builder's corner, where placement leaves met1 too
crowded for the router to finish in reasonable time. The next runs need
the builder's cells spread in that corner before routing (placement
density there, or padding on its cells), the whole route with its diode
repair, and then the ECO stage for the last setup and slew misses. The
synthesized netlist now lies over the cell ceiling of 48,000 (49,961),
which the present RTL's slot pairs and registered flush count brought
with them.
