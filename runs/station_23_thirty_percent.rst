===================================================
spc_station run 23: the new freeze at 30%, stopped
===================================================

1 Run
=====

Run station_23 takes the RTL frozen at commit d000f96 (the slots' best
pair, the SRAM chip selects held off in test mode and shift) through the
flow of this session (branch station-30, commit 0063f96 and its outline
commit): calibrated wire parasitics, the flow's constraint mode timing the
reset bypass and the ring ports as shift mode does, and the partition
outline of 1,251.20 x 1,626.56 um, 30% starting utilization.

2 Result
========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Figure
   * - Setup after the placement repair, ss_100C_1v60
     - -0.110 ns (2 endpoints)
   * - Setup after the clock tree's repair
     - -0.668 ns (131 endpoints)
   * - Global route, first pass
     - no overflow, 895,437 of 1,438,341 tracks (62.3%)
   * - Setup after the global-route repair
     - -1.457 ns (103 endpoints), hold met
   * - Diode repair after global routing
     - 8,097 diodes in five rounds, 9 nets left

The worst paths end in the event counters' step registers, from the hit
buffer's flush count (``g_counter[5].step``), which reads a count over the
40 entries in one cycle; in run station_18, at 25%, they met. The
incremental routes of the repairs ended with a few gcells over capacity
(GRT-0115, with the advice to lower the met4 adjustment from 15% to 13%),
and the saved database marks 299,891 of its 812,760 route guides as
congested. The detailed router then finds no global route to follow
(``grt::have_routes`` returns 0, and ``read_guides`` of the written guides
does not change it), so the detailed route did not start. Raising the
router's own allowance of congestion for the diode repair's incremental
routes and repeating the global route gave the same result. With the
met4 adjustment lowered from 15% to 10% as well (trial g10), the global
route kept no overflow at 60.1% usage, no guide was marked congested, the
detailed router accepted it, and setup after the repair read -1.337 ns on
9 endpoints, all on the flush count. Both settings are now in the flow,
for the top too, and the detailed route of this run was started from
there.

The detailed route on ten threads counted, per iteration::

  iterations 0 to 6    107,166  76,571  72,680  28,146  13,027  8,464  6,205
  iterations 7 to 12     5,353   4,255   3,399   1,699   1,245    942

It was stopped after its thirteenth iteration, 1 h 25 min in, to end the
session between runs, with 942 markers; run station_18 at 25% had 543
after its eighth. No final database, sign-off or views exist for this run.

3 Follow-up
===========

The flush count needs a register stage before the counter, or the count
split over two cycles.
