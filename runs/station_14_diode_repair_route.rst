==============================================================
spc_station run 14: present RTL, diodes only, stopped route
==============================================================

1 Run
=====

The RTL of run station_13 (window flags by layer, anchor in stage 4,
three-bit crossing step) was taken from synthesis to detailed routing on
the outline of run station_09 (1,349.18 x 1,653.76 um, 25% starting
utilization), with one change to the flow: the diode repair after global
routing places diodes only, with no layer jumpers. The detailed route ran
with ten threads. Synthesis, floorplan, placement and clock tree were
rebuilt from the committed files and matched the stage digests of run
station_13 at every stage, so those stages repeat exactly.

2 Antenna Finding
=================

Run station_09 left 303 nets over the antenna ratio after detailed
routing. Of the 287 of them that could be looked up in its final
database, 238 had no diode. Its repair after global routing had put about
300 nets on layer jumpers in the global route (315 jumpers on 260 nets in
the first iteration). The violations after detailed routing are mostly
1.1 to 2 times the ratio (median 1.3), on met1 to met3 side area. The
repair now places diodes only.

3 Global Route
==============

The global route ended with no overflow (944,326 of 1,589,796 gcell
tracks)::

  Layer   Resource  Demand  Usage (%)  Overflow
  met1    477609    294302  61.62%     0
  met2    510846    356771  69.84%     0
  met3    358105    175991  49.15%     0
  met4    243236    117262  48.21%     0

The repair after it left setup at -0.116 ns and hold at +0.033 ns
(ss_100C_1v60), as in run station_13. The diode repair placed 10,701
diodes (8,432 with jumpers in run station_13) and left 8 nets over the
ratio with its 30% margin.

4 Detailed Route
================

The detailed route was stopped after 14 iterations (2 hours 49 minutes),
because its later iterations took 18 to 35 minutes each and it could not
end in this session. Its counts against run station_09:

==========  ==================  ==================
Iteration   Run station_09      Run station_14
==========  ==================  ==================
0           120,475             115,620
3           29,817              30,521
7           3,514               4,594
10          1,025               1,399
13          307                 767 (stopped)
==========  ==================  ==================

After iteration 10, 1,305 of the 1,399 markers were met1 spacing and
shorts, and 1,250 lay in the south-west corner (x = 0 to 400 um, y = 0 to
800 um), where the candidate builder sits; the nets with most markers are
the builder's. The run does not tell whether the new RTL or the 2,861
more diodes slowed the route there, since both changed.

5 Clock Slew Finding
====================

With the extracted parasitics of run station_09 at tt_025C_1v80, 2,428 of
7,318 clock pins are over 150 ps. Every one of them is driven by a
``clkbuf_16`` leaf of a gated clock (bins, hit-buffer entries, builder
stages) with 6 to 14 flops. On the clock-tree database of this netlist,
356 leaf nets have a half-perimeter over 300 um and 206 over 500 um (the
builder's ``stage_3_clk`` leaves 1,272 and 965 um). A tree with sink
clusters of 10 within 60 um changed none of these nets (371 over 300 um),
nor did a buffer every 150 um (366): the flops of one gate are spread by
placement, and the tree builder gives a net of a few flops a single
level. The estimated slew at clock-tree time is under 150 ps everywhere,
so the flow does not see the problem before routing.

6 Outcome
=========

The partition has no routed database with its present RTL. The run
records the global route and the stopped detailed route; the sign-off
figures of the partition remain those of run station_09.
