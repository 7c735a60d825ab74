=============================================
spc_top run 11: taller C23, first clean column
=============================================

1 Run
=====

The top was taken from synthesis with the partition views of run
station_09 (1,349.18 x 1,653.76 um) and the floorplan of the run top_10
trials: the column of 1,449.56 um (150, 220 and 120 um), C23 of 623.7 um
open to the top's logic, a 240 um soft band at mid-height, the segment
pins at least 300 um below the partition channel and the segment port
buffers moved into their pins' gcell rows. Six threads ran every stage up
to global routing, ten the detailed route. ``make top-check`` passed all 29
rules on the placed database (mid-height cut 754 nets against 3,460
usable tracks).

2 Global Route
==============

The global route ended its first pass with 940 overflow, against 24,142 in
run top_09 and 81,423 in run top_08. The flow's repair after it left setup
at -0.080 ns on 21 endpoints and hold at +0.030 ns (ss_100C_1v60)::

  met1            903019        183692           20.34%             2 /  0 / 10
  met2            751304        211300           28.12%             0 /  6 / 160
  met3            536309        101913           19.00%             1 /  0 /  5
  met4            356008         49098           13.79%             0 /  3 / 758
  met5            492600         48392            9.82%             1 /  1 /  7
  Total          3039240        594395           19.56%             4 / 10 / 940

3 Detailed Route
================

The detailed route was given 20 iterations. Its markers fell as listed
below, and from the eighth iteration each took 9 to 34 minutes, with one
thread busy for most of it. At that pace the last eight iterations would
have taken over three hours, so the route was stopped in its twelfth
iteration, and the run has no routed database.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Iteration
     - Markers
     - Iteration
     - Markers
   * - 0
     - 42,290
     - 5
     - 5,827
   * - 1
     - 25,022
     - 6
     - 5,267
   * - 2
     - 24,294
     - 7
     - 4,415
   * - 3
     - 12,802
     - 8
     - 3,880
   * - 4
     - 8,474
     - 9
     - 3,695
   * -
     -
     - 10
     - 2,661
   * -
     -
     - 11
     - 2,252

A separate first iteration on the same global route placed 9,202 of its
23,824 markers on met1 in C23 outside the soft band, where the top's logic
gathers at up to 58% of a 50 um tile (18% over the whole of C23), and 661
on met3 at the pins of the north-west partition against 217 at those of
the south-west one. The router warned on all 844 pins of the two north
partitions that no track passes through their centre: mirrored about the
channel, their met3 pins lie 0.12 um off the top's met3 tracks, because
twice the partition height plus the 40 um channel (3,347.52 um) is not a
multiple of the 0.68 um pitch. Detailed placement also took 79 of the 162
segment port buffers across a gcell edge, up to 7.1 um from their pins.

4 Trial w3
==========

A trial from synthesis put both placement findings right: a channel of
39.44 um (58 met3 tracks, die 3,346.96 um high) puts the north
partitions' pins on the top's tracks, and each segment port buffer is
fixed in its pin's gcell row, clear of the taps. It ran with four threads
and was routed for four iterations only. The table below compares it with
run top_11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top_11
     - w3
   * - Global route overflow (met4)
     - 940 (758)
     - 735 (573)
   * - Setup / hold after the global-route repair (ns)
     - -0.080 / +0.030
     - -0.053 / +0.003
   * - Pins off the router's tracks
     - 844
     - 0
   * - Markers after iterations 0, 1, 2 and 3
     - 42,290, 25,022, 24,294, 12,802
     - 39,901, 23,208, 22,215, 10,803

After its fourth iteration 8,063 of the trial's 10,803 markers lay in C23
outside the soft band and 2,535 just south of C23 in the column, mostly
met1 shorts (5,204) and spacing (2,647). The nets named in them are the
ranker's own (7,645) and its ``item_data`` inputs (2,352), and the worst
50 um tiles lie at x = 2,550 to 2,650 um, y = 1,350 um, where the ranker
sits at up to 58% of a tile. The ranker's density, not the global route,
holds the detailed route back.

5 Trial w4
==========

Trial w4 added two sites of padding on each side of every cell in global
placement to trial w3, to spread the ranker. It ran with eight threads,
again for four detailed-route iterations.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - top_11
     - w3
     - w4
   * - Global route overflow (met4)
     - 940 (758)
     - 735 (573)
     - 208 (193)
   * - Setup / hold after the global-route repair (ns)
     - -0.080 / +0.030
     - -0.053 / +0.003
     - -0.101 / -0.005
   * - Markers after iteration 0
     - 42,290
     - 39,901
     - 33,702
   * - Markers after iteration 1
     - 25,022
     - 23,208
     - 18,261
   * - Markers after iteration 2
     - 24,294
     - 22,215
     - 16,959
   * - Markers after iteration 3
     - 12,802
     - 10,803
     - 6,405

The padding is taken. Of trial w4's 6,405 markers after its fourth
iteration, 4,677 still lie in C23 outside the soft band and 1,575 just
south of it, again mostly met1 shorts and spacing on the ranker's nets.
Its hold miss of 5 ps at global routing is on a mirror-filter register.

6 Open
======

- The detailed route had not converged after twelve iterations.
- The ranker's density in C23, which still holds the detailed route back
  with the padding of trial w4; no run with these settings was routed to
  the end.
- Diode repair is still left out of the top.
