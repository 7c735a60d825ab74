==================================================================
spc_station run 29 and spc_top run 32: the ring and hit port mends
==================================================================

1 Runs
======

Three RTL faults were mended at commit 22eb605, all found against the
Rapakivi-SPC Interface and Register Manual: the reply word of every
command handshake was cleared by ``rst_n`` while the ring end could still
load it (section 8), a late hit of crossing 0 at the orbit wrap was
counted in ``out_of_range`` (section 4.1), and a node released from ring
reset inside a frame passed the rest on as a shifted fragment (sections
6.1 and 7). The mends touch ``spc_cmd_channel`` and ``spc_ring_node`` in
every ring node and ``spc_hit_input`` in the partition, so both levels
were laid out again from synthesis, with the flow of commit 9091b7a:

* Run station_29: the partition from the mended RTL, with the crossbar
  widened in global placement as in run station_28, and without the diode
  repair after the detailed route (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``).
* Run top_32: the top from the mended RTL, on the abstract of run
  station_29's placement (``make top-station-abstract``), because the
  partition's routed views came too late for a top run built after them. The select registers' clock delay cells are grouped by leaf
  and 150 um square (12 cells for 33 registers).

2 Partition
===========

Synthesis gave 50,939 cells. The global route had no overflow (met2 at
76%, 8.319 m of wire), and the repair after it left -0.340 ns on 22
endpoints (``u_builder/stage_4_found``). The detailed route, on 10
threads, took 2 h 34 min, much of it beside the top's route on 12:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Iterations
     - Router markers
   * - 1 to 6
     - 104,270, 73,164, 69,043, 23,266, 9,559, 5,404
   * - 7 to 15
     - 3,391, 2,332, 1,735, 1,374, 531, 255, 174, 155, 149
   * - 16 to 24
     - 148, 137, 137, 78, 29, 18, 14, 10, 10

The last markers are met1 shorts and spacing in the builder, where run
station_28 had ended with one; the two runs differ in their netlists, so
their routes are not comparable marker by marker.

The sign-off command (``signoff run signoff/spc_station.toml``, 1,520 s on
8 threads) passes 19 checks, among them crossings, equivalence, bench,
gate simulation, coverage, mutants, power and IR drop, and ends FAIL on
the record of run station_18:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - station_25
     - station_29
   * - routing
     - 488 violations
     - 10 (4 met1 shorts)
   * - drc / lvs
     - 140 markers / 37 shorts
     - 3 markers / 4 shorts
   * - antenna
     - 1,488 nets
     - 1,616 nets (no diode repair)
   * - setup, ss_100C_1v60
     - -0.243 ns, 30 endpoints
     - -0.278 ns, 6 endpoints (builder)
   * - hold, ff_n40C_1v95
     - -0.024 ns, 1 endpoint
     - -0.039 ns, 29 endpoints (``tpl_row`` into the template port)
   * - slew / capacitance pins, ss
     - 59 / 5
     - 11 / 2
   * - port skew, ss
     - 0.801 ns
     - 0.867 ns (``u_hit_input/port_data`` late)
   * - clock slew, tt
     - 342 ps on 31 pins
     - 904 ps on 65 pins
   * - cells, buffers and ties aside
     - 49,961
     - 49,869

The clock figures got worse. The port-register delay cells chose by
timing at the clock tree step, but one of them (a ``clkbuf_2`` for
registers 0.226 ns early) left its registers 0.886 ns from the mean, and
``port_clock_delay_14`` drives 186 fF, over its limit. Sign-off's worst
clock slew sits on the output registers behind those cells. The choice
needs the delay cell's load and the routed clock's latency, which the
script does not yet weigh.

The partition's mutants pass (2 of 2 items), with two survivors in the
control draw in the partition's own ring node: the frame-start guard
(``idle || taken`` stuck at 1) and ``position <= 6`` stuck at 1 in
``at_data``. The bench drives the partition only through the top, whose
own node drops every frame that starts while the nodes leave reset, so no
station node ever sees a frame begin inside its release. A bench of the
partition alone would reach the first; none was written.

At the top the first mutant draw on the mended RTL left the guard's
``live`` alive in ``at_last`` of station 3's node (26 of 30, on the bar):
a write frame cut after its sixth byte wrote its register. The ring run
now cuts such a frame at every node and checks that no register changes;
the next draw caught 27 of 30 and 19 of 20 (CI dry run at 5184385).

3 Top
=====

The top's global route overflowed by 994 (met5 510, met4 410, met2 73),
at the segment nets over the south-east partition and at SRAM row 2's top
edge, as in runs top_29 to top_31; the repair after it left -0.626 ns on
15 endpoints (``u_ranker/past_fourth``) and hold at +0.150 ns. The
detailed route ran its 19 iterations on 12 threads (34,980 markers after
the first, 936 after the ninth, 222 after the last), stopped for 20
minutes while the partition's route took the machine.

The flow's final report then stopped on its own supply check::

    [WARNING PSM-0039] Unconnected instance ring_clk_pin_buffer/VGND at location (11.500um, 1645.600um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

374 cells in the rows of the 100 um island at the west end of the west
partition channel, which the floorplan has kept since commit 64d0174 for
the ring and reset pin buffers, have no VSS connection from the grid;
runs top_29 to top_31 never reached the final report, so none showed it.
To reach sign-off the report's drop analysis was left out on the command
line (``PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=``); the defect stays, and
sign-off's grid check fails on it (424 pins and shapes). It is not yet
mended.

Sign-off of the top (``signoff run signoff/spc_top.toml``, on the routed
views of run station_29 and the abstract of its placement, as run top_26
was built) passes structure, crossings, equivalence, bench, gate
simulation, coverage, RTL, power and macros:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - top_26
     - top_32
   * - routing
     - 163 violations, 38 shorts
     - 242 violations, 45 shorts
   * - setup, ss_100C_1v60
     - -0.455 ns, 4 endpoints
     - -0.881 ns, 13 endpoints (mirror filter into the ranker)
   * - hold, ff_n40C_1v95
     - -0.390 ns, 111 endpoints
     - -0.396 ns, 170 endpoints (``win_bx`` into the partitions)
   * - antenna
     - 1,659 nets
     - 1,701 nets
   * - lvs
     - 12 shorts
     - 10 shorts, 3 wires into SRAM u_sram_5's edge
   * - grid
     - pass
     - VSS cut off in the pin island
   * - slew / capacitance pins, ss
     - 356 / 17
     - 180 / 163 (the partitions' ``seg_data`` outputs over 0.1 pF)
   * - port skew, ss / clock slew, tt
     - 0.844 ns / 299 ps
     - 0.561 ns / 554 ps

The hold misses at the partitions' inputs come back because the top was
balanced against the placed abstract, as in run top_26. The capacitance
misses are new: the routed views give the partitions' outputs a 0.1 pF
limit, which the abstract that placement and repair read did not carry,
so the long segment nets were not buffered. The select-register grouping
removed run top_31's 4.47 ns clock slew; the worst clock slew now sits
behind the H-tree's delay stages at ``u_bx_counter/window_delay[24]``.

The KLayout deck finds 50 markers in the top (44 m5.2 at the segment
nets over the south-east partition, 2 m1.2 in the ranker, and m2.2 and
m4.2 at u_sram_5's top edge) and the partition's 3. The grid and IR drop
checks fail on the island's VSS, so the top's sign-off ends FAIL on grid,
IR drop and the record of run top_19, with 19 checks passing; the drop
figures of runs top_26 and station_25 (0.488% and 0.023%) stand as the
last measured ones.

4 Outcome
=========

The mended RTL passes the testbench, gate simulation, equivalence,
crossings, coverage and mutants at both levels. The partition of run
station_29 is the best routed partition so far (10 violations, 3 DRC
markers, 4 LVS shorts) but is not clean and still fails size, antennas,
setup, hold, clocks and the die-area goal. The top of run top_32 is worse
than run top_26 on routing and setup, and it has a new grid fault in the
pin island. Neither level is signed off. The next top run needs the
island's VSS connection, the routed partition views from the start and
the output limit at placement; the partition needs diodes that the router
can absorb and a port-register delay choice that weighs load.
