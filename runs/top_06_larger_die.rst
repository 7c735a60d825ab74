=====================================================
spc_top run 06: the die of the 25% partition
=====================================================

1 Run
=====

The top was taken to global routing with the abstract of the partition of
run station_05 (1,489.48 x 1,770.72 um), written from that run's clock
tree one corner per session. ``flow/spc_top/outline.tcl`` derived a die of
4,298.52 x 3,581.44 um (1.200:1) from it. ``make top-check`` on the placed
top passed 27 rules and failed two::

  FAIL  mid_band_logic         130 logic cells in the mid-height band (at most 20)
  FAIL  mid_height_cut         1160 nets cross, 861 usable met2 and met4 tracks in 3 passages

2 Faults and Fixes
==================

Three faults stopped or slowed the flow on the larger die.

- The timing repair after the clock tree found 4,271 failing endpoints, the
  worst at -7.881 ns, all reached from ``scan_en`` and ``test_mode``. The
  flow leaves both free so that shift paths get hold repair, and timed
  their die-wide trees to the ring node's scan enables and reset pins and to
  the clock gates' test enables. Both are constants in each sign-off mode,
  so the flow-mode part of ``constraints/spc_top.sdc`` now times no path
  from them. The repair then found 2,290 endpoints, the worst at -4.313 ns
  on the reset pins of the ``dout1`` capture flops.
- The tree builder buffers long clock wires where they run, and the
  flow's legalization after the tree failed on a buffer over SRAM column R
  (``DPL-0036``, ``wire20525`` at 2,395, 2,301 um). The same happened to
  repair buffers after global routing. ``legalize_reach.tcl`` gives both
  legalizations the reach that placement has (1,100 sites, 400 rows).
- The global route kept its overflow over 10 iterations, so it now goes on
  with it (``-allow_congestion``).

3 Global Route
==============

The global route after the tree reads::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            737385        405349           54.97%             8 /  2 / 42979
  met2            601215        533911           88.81%             2 / 12 / 143101
  met3            526763        166749           31.66%             5 /  2 / 9275
  met4            349813        213939           61.16%             2 /  7 / 64704
  met5             69847          8317           11.91%             2 /  1 / 2318
  Total          2285023       1328265           58.13%            19 / 24 / 262377

The overflow lies over the strips and the SRAM column, where only the
strips, the spine and the channels carry vertical wires, and over the
east partitions, where met5 alone is free. It is design review C2, grown
with the die. Detailed routing goes on from this route so that sign-off
reports on a full layout. The overflow and the mid-height cut stand as
open items.

4 Not Run
=========

The clock figures of this run are not recorded, because its tree is
measured from extracted parasitics by the project's own clock check after
routing.
