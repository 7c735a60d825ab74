===============================================
spc_station run 05: outline for routing
===============================================

1 Cause
=======

The netlist of run 01 (commit 4ebe432, 93,294 cells) did not route
globally at 50% starting utilization: the trial of run 02 needed 135% of
the tracks on met1 to met4. The same netlist was therefore placed in three
larger outlines, each derived by ``make station-outline`` at a lower
utilization in the die's 1.2:1 shape, and taken through the clock tree
and global routing with the flow's settings. Each trial ran in a folder
of its own with four threads, the outline and density given on the
flow's command line.

2 Trials
========

The trials are listed below. HPWL is read after detailed placement, and
overflow is the total of the global route. The first three reserved 60%
of met1 and 45% of met2 for pin access. The last reserved 30% of both,
because the rails are already counted as blockages and the cells' pins
lie on li1.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 14 14 24

   * - Start
     - Outline (um)
     - Density
     - Placed
     - HPWL (m)
     - Global route
   * - 35%
     - 1,221.76 x 1,547.68
     - 0.45
     - 37%
     - 5.40
     - about 44,000 overflow after 25 iterations, stopped
   * - 30%
     - 1,339.06 x 1,645.60
     - 0.40
     - 32%
     - 5.97
     - about 35,000 overflow after 25 iterations, stopped
   * - 25%
     - 1,489.48 x 1,770.72
     - 0.35
     - 27%
     - 6.31
     - about 10,000 overflow after 25 iterations, stopped
   * - 25%, a third of met1 and met2 reserved
     - 1,489.48 x 1,770.72
     - 0.35
     - 27%
     - 6.31
     - no overflow after 8 iterations, 9.73 m of wire

The overflow of the 25% trial lay in the west half, over the slots
farthest from the template port (``g_slot[0]``, ``[3]`` and ``[4]``) and
over the hit buffer and builder at the south edge. The east third, which
holds the ports, had none. The last trial's congestion report reads::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            515923        340401           65.98%             0 /  0 /  0
  met2            509570        391811           76.89%             0 /  0 /  0
  met3            423034        202827           47.95%             0 /  0 /  0
  met4            287895        175499           60.96%             0 /  0 /  0
  Total          1736422       1110538           63.96%             0 /  0 /  0

3 Fix
=====

The outline in ``flow/spc_station/config.mk`` is now the 25% one, the
density 0.35, and ``flow/common/global_route.tcl`` reserves 30% of met1
and met2. The database of the 25% trial was carried into the partition's
build folder at the clock tree stage, with the digests of each stage
written from the committed files, so that ``make`` continues from it.

The partition now covers 2.64 mm2 against 1.33 mm2, and the die grows to
4,298.52 x 3,581.44 um. Starting utilization stands as an open item
(design review C9).

4 Timing
========

After the clock tree and its repair the worst setup slack with placement
parasitics was -0.649 ns, on 299 endpoints, all in ``u_builder``
(``stage_1_qualified``), against -0.051 ns in the smaller outline. The
longer wires of the larger outline account for the difference. The
repair after global routing was given the worst tenth of the failing
endpoints, since on all 712 of them it ran for over ten minutes at
-0.564 ns without moving the worst slack.
