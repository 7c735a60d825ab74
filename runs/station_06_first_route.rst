==============================================
spc_station run 06: first route and sign-off
==============================================

1 Run
=====

The partition of run station_05 was taken from its global route through
detailed routing, fill cells, the flow's final report and GDS by
``make station-final``, and its abstract and timing views were written by
``make station-views`` one corner per session. ``signoff run
signoff/spc_station.toml`` then judged every check, in 27 minutes with
eight jobs.

2 Detailed Route
================

The router's markers after each iteration are listed below. The first
attempt ran with the stock limit of the flow and was stopped after its
third iteration, at ten minutes an iteration. The route of record was
limited to four iterations (0 to 3), and its last one fell steeply.

=========  =========
Iteration  Markers
=========  =========
0          109,865
1          77,194
2          72,009
3          15,354
=========  =========

The diodes placed after global routing (520, with a 30% margin) were
kept, and no repair followed the detailed route, since each repair would
start the iterations again. Sign-off's own checker counted 14,188 markers
on the routed database, mostly shorts and spacing on met1 and met2.

3 Sign-off
==========

The main figures of the sign-off run are listed below, at ss_100C_1v60 in
mode ``func`` with extracted parasitics unless a corner is named.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Logic cells (synthesized)              85,558
Placed cells                           111,781
Utilization (cells, taps, macros)      32.4%
Wire                                   7.88 m, 876,227 vias
Setup WNS                              -1.067 ns, 749 endpoints
Hold WNS, ff_n40C_1v95                 +0.020 ns
Mean clock arrival, ss / tt / ff       4.21 / 2.34 / 1.55 ns
Register clock skew                    1.58 ns
Clock slew, tt_025C_1v80               317 ps (limit 150 ps)
Router markers                         14,188
DRC markers (KLayout deck)             3,396
LVS shorts                             954
Antenna violations                     243 nets
Mutants caught, all / control          19 of 30 / 7 of 20
Line and branch coverage               99.3% / 98.3%
=====================================  ===========================

The worst setup path runs from a hit buffer entry to the builder's first
stage (``u_hit_buffer/g_entry[9].fields[18]`` to
``u_builder/stage_1_qualified[34]``), the same logic depth that bound the
placement runs, now with the longer wires of the 25% outline.

Several items failed for the configuration rather than the layout: pending
rows under which nothing failed any more, scan not declared as inserted
(equivalence compared scan-mode next states), the lockup latches, the two
constant station bits and the unread row index not listed, the crossings
not named, and a workload that ran the ring at 40 ns where the mode signs
it off at 100 ns, so that power and IR drop were not computed. The
configuration now has those entries. The density fill of the database
was missing from the GDS, because the stock flow streams it to the wrong
layers, and is now left out.

The partition was judged a second time with that configuration. Lock,
design, bench, coverage, equivalence, the comparison with the RTL,
structure, crossings, gatesim, placement, grid, parasitics, corners and
the constraint checks then passed, and the mutants caught 21 of 30 and 7 of
20. A run of the power and IR checks alone, with the workload's ring at
100 ns, gave the figures below.

==========================  =====================
Figure                      Value
==========================  =====================
Power, tt_025C_1v80         34.1 mW
of which clock              15.0 mW
Static IR drop              0.39 mV (0.02%)
==========================  =====================

The power is a third of the 100 mW that the floorplan document assumed
for a partition.

4 Open
======

- Routing, DRC and LVS fail on the markers of the unfinished route.
- Setup misses by 1.07 ns, electrical limits by 967 slew and 95
  capacitance pins, and the clock tree's slew and skew exceed their limits.
- The mutants of the partition's own draw show a weak testbench in the hit
  buffer's pairing, the builder's held registers and the slot dispatch.
