===================================================
spc_station run 10: starting utilization trials
===================================================

1 Trials
========

The specification sets the partition's starting utilization at 50%. The
netlist of run station_09 (46,464 cells after synthesis, 549,661 um2 with
every flop counted at its scan twin) was taken from synthesis to global
routing at three outlines derived as in the floorplan document, each with
the settings of run station_09, four threads and 30 congestion
iterations. Only the die, the core and the placement density changed.

The table below gives each trial against run station_09. Setup slack is
the flow's figure at ss_100C_1v60 after its repair at that stage, from
placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 12 12 14 12

   * - Trial
     - Partition (um)
     - Density
     - Setup after placement (ns)
     - Setup after clock tree (ns)
     - Global route overflow
     - Routing usage, all layers
     - Wire length (m)
   * - u50
     - 862.96 x 1,302.88
     - 0.62
     - -0.315 (9)
     - -0.111 (11)
     - 59,013
     - 102.3%
     - 7.69
   * - u40
     - 993.60 x 1,411.68
     - 0.52
     - -0.435
     - -0.265 (30)
     - 60,335
     - 99.6%
     - 9.39
   * - u33
     - 1,117.34 x 1,515.04
     - 0.45
     - -1.054
     - -0.862 (60)
     - 5,862
     - 80.6%
     - 8.86
   * - station_09
     - 1,349.18 x 1,653.76
     - 0.35
     - -0.494 (594)
     - not kept
     - 0
     - 59.9%
     - 8.31

The overflow of trial u50 by layer::

  met1            209069        207623           99.31%             8 /  2 / 11220
  met2            256999        276518          107.59%             1 / 13 / 24973
  met3            180498        177546           98.36%             9 /  2 / 11446
  met4            122298        125064          102.26%             2 /  8 / 11374
  Total           768864        786751          102.33%            20 / 25 / 59013

2 Finding
=========

The routing demand is about 950,000 gcell tracks at every outline from
25% to 40%, and the wire length does not shrink with the outline, because
the placer spreads the cells to its target density. At 50% the demand is
above the whole supply of met1 to met4, so no router setting can close
it. The outline stays at 25% starting utilization. The partition routes
at the specification's 50% only with about 40% less wire, which takes a
change of the architecture (the 1,600-bit near matrix of the hit buffer,
the 256-bit template row to eight slots), not of the flow.

Trial u50 also showed the shorter wires' worth: its setup slack after
the clock tree was -0.111 ns against about -0.5 ns at 25%.

3 Clock Tree Variant
====================

On the placement of trial u50 the clock tree was also built with clusters
of at most 5 sinks, 50 um across, and buffers every 100 um. The setup
slack after the repair fell from -0.111 to -0.483 ns, with 63 delay
buffers against 42, so the variant was dropped.

The clock slew check fails on the bin clocks of the slots. A bin's 15
flops are bit-sliced across the slot, so its gate drives sinks spread over
up to 490 x 960 um at 25%, and the tree builder gives a net of 15 sinks
one level only. With placement estimates at tt_025C_1v80, trial u50 had
972 of 7,318 clock pins over 150 ps (worst 240 ps), against 2,426 (333 ps)
in the routed run station_09. Buffering long clock wires by length
(``repair_clock_nets -max_wire_length 120``) brought the worst to 165 ps
but inserted 2,245 non-clock buffers, and was not taken.

4 Open
======

- The specification's 50% starting utilization is not met.
- Clock slew on the bin clocks.
