==================================================
spc_top run 09: met5 over the macros, global route
==================================================

1 Cause
=======

The top of run top_08 kept 81,423 overflow after global routing, 62,088
of it on met1 and met2. The router's layer table gave met5 only 121,084
tracks before its reduction (72,400 after it), where an open met5 over
the die holds about 590,000. Every gcell over the south-east partition had
met5 capacity 0, and the 162 segment nets, which the plan routes on met5
over the east partitions to their pins, crossed the partition on met1 and
met2 instead::

  Horizontal congestion
    srcs: net:seg_data[38]
    comment: capacity:0 usage:1 overflow:1

The global router closes met5 over a block macro whose view has a met4
obstruction, although the partition and SRAM views leave met5 open. On a
test die with one partition and ten nets, met5 had 13,035 tracks with the
view as it is and 108,000 with the met4 obstruction removed, with the
macro declared CLASS CORE, or with the same rectangle drawn as a
block-level obstruction. The SRAMs' met4 obstruction covers 97% of their
area, so met5 was closed over the SRAM column too.

Three smaller causes added to it. A met5 reduction of 0.15 rounds a
gcell's two met5 tracks down to one. At a placement density of 0.55 the
strips and the spine filled to 50% to 72% beside SRAM rows 2 and 3, while
their ends stayed nearly empty, and 792 vertical wires crossed the east
strip at y = 1,400 um against about 590 tracks. Legalization left the
segment port buffers a median of 37 to 45 um (up to 1,200 um) off their
pins' rows, so even with met5 open 88 of the 162 segment nets jogged
vertically over the partition.

2 Fix
=====

- The top reads copies of the SRAM and partition views without their met4
  obstructions (``met4_views.tcl``), and ``floorplan.tcl`` draws the same
  rectangles as block-level met4 obstructions before the power grid is
  built, so met4 stays blocked and met5 is open to the global router.
- met5 is not reduced in global routing.
- Placement density 0.30.
- Each segment port buffer is moved to the east end of the row under its
  pin, and the segment nets are dont_touch (``port_buffers.tcl``).
- The top's ``pre_global_route.tcl`` sets the diode skip reason in the
  global namespace. In a procedure's scope it was not seen by the antenna
  hook, which stopped the global-route stage at its end with
  ``can't read "::diode_skip_reason"``.

3 Trials
========

Each trial was judged at the first global route with 10 congestion
iterations, from the clock-tree database of run top_08 where the change
allowed it and from the stage that it changes otherwise. Overflow per
layer is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 44 8 8 8 8 8 8

   * - Trial
     - Change
     - met1
     - met2
     - met3
     - met4
     - met5
     - Total
   * - top_08
     - none
     - 24,973
     - 37,115
     - 6,242
     - 10,897
     - 2,196
     - 81,423
   * - G2
     - met4 obstructions moved to the block, met5 not reduced, on the
       clock-tree database of run top_08
     - 3,307
     - 15,648
     - 1,949
     - 24,562
     - 2,190
     - 47,656
   * - P1
     - density 0.30 alone, placement to clock tree
     - 18,563
     - 22,524
     - 7,952
     - 8,270
     - 1,967
     - 59,276
   * - PG
     - P1 with partitions and SRAMs treated as in G2
     - 1,428
     - 7,085
     - 829
     - 15,480
     - 948
     - 25,770
   * - P2G
     - PG with the segment pins packed onto the upper free tracks
       (rejected)
     - 1,572
     - 8,637
     - 1,155
     - 17,888
     - 1,279
     - 30,531
   * - F
     - PG in the flow, from the floorplan
     - 1,395
     - 7,491
     - 685
     - 14,317
     - 773
     - 24,661
   * - F2
     - F with routability-driven global placement (rejected, 18% more
       demand)
     - 896
     - 7,570
     - 441
     - 16,188
     - 651
     - 25,746
   * - F3 (run top_09)
     - F with the port buffers on their pins' rows
     - 1,285
     - 7,550
     - 1,133
     - 13,213
     - 961
     - 24,142

In run top_09 the vertical jogs over the south-east partition fell to 37
nets and 3.8 mm, and the router's own heat map shows 14,260 overflowing
gcells against 36,430: 1,518 over the south-east partition, 7,936 over
SRAM rows 2 and 3 and 3,545 in the strips and the spine. After the
flow's repair and reroute the overflow is 23,352 (81,798 for run top_08),
the setup slack -0.039 ns on 22 endpoints and the hold slack -0.092 ns
at ss_100C_1v60 (-1.063 ns on 868 endpoints and -0.389 ns for run
top_08). The flow's congestion report lists at most 10,000 entries in
each direction, so the per-region figures come from the router's heat
map.

.. image:: top_09_congestion.png

The picture shows the global route's usage, run top_08 on the left and
run top_09 on the right (grey blocked, red over capacity).

4 Open
======

- 24,142 overflow remain, mostly met4 wiring that spills from the strips
  and the spine over SRAM rows 2 and 3. A trial from the floorplan with
  the west strip at 200 um, the east strip at 280 um and the spine at
  160 um (die 4,297.92 x 3,347.52 um, 1.284:1) ended its first global
  route with 7,892 overflow (met2 2,803, met4 4,509), but the setup slack
  after repair fell to -0.671 ns on 884 endpoints, and the die breaks the
  outline's aspect rule. The placer moved the east strip's own logic
  from its ends into the mid-height band (4,264 to 5,340 cells there),
  and the wires across the strip at y = 1,400 um rose from 702 to 969,
  so the wider strips were not taken.
- Run top_09 stopped at global routing. Detailed routing with block
  obstructions in place of the macros' own (the SRAMs' signal pins are
  on met4), and the dont_touch segment nets against the slew and
  capacitance limits at ss_100C_1v60, are not checked.
- The routed top of the sign-off figures is still run top_08, built
  before these changes.
