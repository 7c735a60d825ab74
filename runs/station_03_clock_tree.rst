============================================
spc_station run 03: first clock tree (trial)
============================================

1 Run
=====

The placed partition of run 02 (P6, RTL of 4ebe432) was given a clock tree
by ``make station-cts`` with the stock tree settings. The SDC was then read
again with the tree built, so that the port budgets count from the mean
arrival of the real registers, and ``post_cts.tcl`` repaired setup and hold.
The step took 3.4 minutes::

  [INFO RSZ-0094] Found 159 endpoints with setup violations.
  [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0046] Found 377 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 374 hold buffers.

2 Result
========

The figures after the repair, with placement parasitics and propagated
clocks, are listed below.

=====================================  =====================
Figure                                 Value
=====================================  =====================
Setup WNS, ss_100C_1v60                +0.002 ns
Setup TNS                              0.00 ns
Hold WNS, ss_100C_1v60                 +0.290 ns
Hold WNS, ff_n40C_1v95                 +0.031 ns
Hold buffers                           374, 0.5% of the area
Clock arrival at the 6,990 registers   3.04 to 4.04 ns, mean 3.49 ns
=====================================  =====================

Of the hold buffers, 41 end at a scan data input. The others lie on
functional paths, between registers whose clocks arrive up to 1.0 ns
apart.

3 Open
======

The tree misses the plan. Its mean insertion of 3.49 ns leaves 2.5 ns for
the top's H-tree of the 6.0 ns limit, against the 3.8 ns planned, and its
spread of 1.0 ns across the partition's registers alone exceeds the 0.8 ns
allowed across all main-clock flops. The 216 clock gates sit at different
depths of the stock tree. A tree built for them, with gates placed near
their registers and balanced branches, is the next work on this stage.

Not run: extraction, routing and sign-off timing. These figures rest on
placement parasitics.
