====================================================
spc_station run 09: supply fault, clean global route
====================================================

1 Run
=====

The netlist and outline of run station_08 (45,393 logic cells,
1,349.18 x 1,653.76 um, 25% starting utilization) were taken again from
detailed placement to GDS with four threads, and eight for detailed
routing. The run changed four things against run station_08, each from a
finding below: probe buffers dont-use in every repair, met1 and met2
reserved at a fifth in global routing, the repair and the diodes after
global routing restored, and 25 detailed-route iterations in place of 8.

2 Supply Fault
==============

The ``grid`` check of run station_08 found every met1 rail cut off from
the supply pins. The flow's stage databases were checked one by one with
``check_power_grid``. The grid was whole after detailed placement and
broken after the setup repair that follows it::

  3_5_place_dp             [INFO PSM-0040] All shapes on net VDD are connected.
  3_6_place_repair_timing  [ERROR PSM-0069] Check connectivity failed on VDD.

The special wiring of both supplies was identical in the two databases
(24 met4 straps, 302 rails and 7,248 via stacks on VDD). The repair had
placed eight ``sky130_fd_sc_hd__probec_p_8`` buffers (nine in the final
database), whose supply pins carry met5 shapes. With those masters
swapped for ``buf_8`` in a copy of the same database, both supplies were
connected again, so the probe buffers' met5 pin shapes made the check
fail. The flow sets the probe buffers dont-use before every repair
(``placement_padding.tcl``), and run station_09 has none.

3 Global Route
==============

Run station_08 ended its 30 congestion iterations with 1,165 overflow,
1,103 of them on met3 and met4, with met1 and met2 reserved at a third.
On the same clock-tree database the route was tried again with met1 and
met2 reserved at a fifth (trial a), and with met3 and met4 also lowered to
0.10 and 0.05 (trial c). Both ended with no overflow; trial a, which
leaves the upper layers' reservation alone, was taken::

  Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
  met1    478868    280048  58.48%     0 / 0 / 0
  met2    510846    374213  73.25%     0 / 0 / 0
  met3    358105    153577  42.89%     0 / 0 / 0
  met4    243236    145351  59.76%     0 / 0 / 0

With the overflow gone, the flow's repair after global routing and the
diode repair ran without stalling (20 minutes for the stage). The design
repair fixed 163 slew violations, the timing repair took the worst setup
slack to -0.738 ns on 40 endpoints, and the diode repair placed 7,840
diodes and left one net over its ratio.

4 Detailed Route
================

The detailed route started from more markers than that of run
station_08, since met2 now carries more of the wiring, and ended with 5
markers after its 25 iterations (3 hours 16 minutes). The router's
counts after selected iterations are listed below.

==========  ==================  ==================
Iteration   Run station_08      Run station_09
==========  ==================  ==================
0           90,786              120,475
3           18,405              29,817
7           1,327 (last)        3,514
10          --                  1,025
13          --                  307
17          --                  193
22          --                  5
24          --                  5 (last)
==========  ==================  ==================

Iterations 0 to 10 took about 70 minutes with eight threads, and each
later iteration from 3 to over 15 minutes, spent on a few hard regions
with one worker each. The flow's check after routing found 303 nets over
the antenna rule, where the route without diodes had 1,723.

5 Sign-off
==========

``signoff run signoff/spc_station.toml --record`` on the final database
passed 21 checks (run station_08: 19), now including ``grid`` and ``ir``,
and left routing, antenna, drc, lvs, slack, clocks and electrical open.
The figures are listed below against run station_08.

==============================  ====================  ====================
Figure                          Run station_08        Run station_09
==============================  ====================  ====================
Router markers (sign-off)       1,293 (189 shorts)    5 (2 shorts)
KLayout DRC markers             511                   3 (m1.2)
LVS                             102 shorts, 7 opens   2 shorts
Antenna nets                    1,723 (no diodes)     303
Setup WNS, ss_100C_1v60         -4.362 ns (2,103)     -1.644 ns (1,311)
Hold WNS, ff_n40C_1v95          -0.043 ns (2)         +0.018 ns
Slew pins over, ss_100C_1v60    2,295                 1,266
Clock slew, tt_025C_1v80        808 ps                333 ps
Port skew, ss_100C_1v60         0.35 ns               0.38 ns
Static IR drop                  not computed          0.016%
Power, workload, tt_025C_1v80   28.6 mW               28.5 mW
Cell area (um2)                 720,529               747,328
Wire length (m)                 7.19                  6.80
==============================  ====================  ====================

The worst setup path runs from a hit-buffer entry into the candidate
builder's first stage (``u_hit_buffer/g_entry[39].fields[18]`` to
``u_builder/stage_1_qualified[7]``); the builder holds the worst endpoints
as before. The slew misses are worst on slot nets (5.64 ns at
``g_slot[6].u_slot/_1768_/Y`` against 1.488 ns), and the clock slew on
the bin clocks after their gates, whose leaf nets span up to 250 x 420 um
because the bin registers of one slot are spread over the partition. The
two shorts and three spacing markers are on met1 and met2 at the
south-west quarter of the partition, among the builder's cells.

6 Repair on the Routed Database
===============================

A repair on the routed database was tried on a copy of run station_08's
route: extraction with the kit's rule decks (its slack matched sign-off's
-4.361 ns and -0.038 ns within 5 ps), design, setup and hold repair,
detailed placement, new wires for the 7,933 nets whose pins changed, and
an incremental global and detailed route. The repair took the setup slack
from -4.361 to -0.490 ns before routing, but the detailed route stopped
at its first optimization iteration on wires that the repair had left
with diagonal jumps, also on nets whose pins it had not changed::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(516.81, 918.17)
    end=(529.69, 918.51), layer met1 on net clknet_leaf_73_clk

Removing the wires of the 853 nets with such jumps before the route did
not help. The repair is not part of the flow yet.

7 Open
======

- Setup -1.644 ns in the candidate builder; the report line calls for a
  deeper builder pipeline or less logic per stage, which is an RTL
  change.
- 303 antenna nets, 2 shorts, 3 spacing markers, 1,266 slew pins, the
  bin clocks' slew and the port skew.
- The repair on the routed database (section 6).
- The outline still gives 25% starting utilization against 50%.
