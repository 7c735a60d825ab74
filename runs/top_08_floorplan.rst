==============================================
spc_top run 08: broadcast copies and channels
==============================================

1 Cause
=======

The top of run top_07 kept 164,382 overflow after global routing, and its
placed database failed the floorplan check with 1,160 nets across the
mid-height cut against 861 usable tracks. Every broadcast bit left one
capture flop for the pin groups of a north and a south partition, so each
of the 256 nets crossed the cut in both strips. Run top_08 starts from the
partition of run station_08 (1,349.18 x 1,653.76 um, the netlist of run
station_07), with the abstract of its clock tree stage.

2 Trials
========

Each trial below changed one thing and was judged at global routing with
the same placement where the change allowed it. Overflow is the flow's
total after its 10 congestion iterations.

.. list-table::
   :header-rows: 1
   :widths: 8 48 22 22

   * - Trial
     - Change
     - Die (um)
     - Overflow
   * - T1
     - Smaller partition. Each capture flop gets a copy
       (``capture_copies.tcl``) that drives the two partitions across the
       mid-line, placed freely by global placement.
     - 4,017.92 x 3,347.52
     - 174,154
   * - T2
     - East strip 220 um, spine 120 um, C23 240 um, C12 and C34 120 um
     - 4,147.92 x 3,347.52
     - 99,503
   * - T3
     - The top reserves 15% of met1 and met2 for pin access instead of
       30%, since its strips are 3% to 17% full
     - same
     - 81,423
   * - T4
     - No reservation on met5
     - same
     - 80,522, not kept

With the copies the mid-height cut of T1 fell to 893 crossing nets. In T2
the floorplan check counts 806 nets against 1,168 usable tracks (69%),
and every other rule passes. The copies' D paths, up to 337 um from their
SRAM pins, keep over 5 ns of setup slack after global routing, so the
60 um rule of the capture flops now applies to the flops beside the pins
only.

The remaining overflow lies over SRAM row 2, at the spine and at the east
edge of column R, and over the south-east partition, where the segment
outputs run east on met5 to their pins.

3 Fix
=====

T3 is kept. The die is 1.239 times wider than tall, inside the check's
1.15 to 1.25, because the partition was shaped for the 1,319.56 um column.
The repair after global routing now runs on the worst tenth of the
failing endpoints, and detailed routing runs four iterations.

4 Route
=======

The route of T3 went on with the repair after global routing, which left
the worst setup slack at -1.063 ns on 868 endpoints (into the ranker) and
hold at -0.389 ns on a scan path, and with four detailed-route iterations
on six threads, which took 150 minutes::

  [INFO DRT-0199]   Number of violations = 688981.
  [INFO DRT-0199]   Number of violations = 426316.
  [INFO DRT-0199]   Number of violations = 394484.
  [INFO DRT-0199]   Number of violations = 371150.

The first pass left 1,692,656 after one iteration (run top_07). The
markers lie where the global route overflowed.

5 Sign-off
==========

``signoff run signoff/spc_top.toml`` on the final database, with the
routed partition of run station_08 as its macro, passed 22 checks. The
checks that failed on run top_07 for the H-tree supplies, the abstract and
the ring monitor now pass: grid, ir (0.63% drop against 2%, 116.3 mW),
macros, gatesim (every run from every start) and crossings. The others
against run top_07:

==============================  ====================  =======================
Figure                          Run top_07            Run top_08
==============================  ====================  =======================
Router markers (sign-off)       38,497                27,237
KLayout DRC markers             83,135                45,659
LVS shorts                      211                   105
Antenna nets                    2,118                 2,088
Setup WNS, ss_100C_1v60         -4.126 ns             -3.709 ns (output
                                                      ``hit2_ready``), -2.912
                                                      ns inside
Hold WNS, ss_100C_1v60          -0.594 ns             -0.657 ns
Clock slew, tt_025C_1v80        1,322 ps              4,049 ps
Port skew, ss_100C_1v60         1.93 ns               2.04 ns
Mean clock arrival, ss          7.25 ns               7.61 ns
==============================  ====================  =======================

The record check failed because the figures moved; they were renewed with
``--only size,placement,routing,slack,exceptions,power --record`` in a
folder of its own.

6 Open
======

- 80,000 overflow remain (design review C2).
- The partition outline must be shaped again for the 1,449.56 um column
  when it is frozen.
