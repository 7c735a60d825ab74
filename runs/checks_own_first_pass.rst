==================================================
Project checks on the first routed pass
==================================================

1 Run
=====

``make own-checks`` read the final netlists and extracted parasitics that
the sign-off runs station_06 and top_07 wrote, linked the top with all four
partitions as netlists, and measured what the sign-off command does not:
flat timing across both levels, the clock figures, the hold-buffer area
and the partition's utilization and channels. Each corner ran in an STA
session of its own. Paths that touch an SRAM rest on its typical view and
are estimates. ``make own-checks-fails`` runs each check on a bad input of
its own, where it must fail.

2 Flat Timing
=============

The worst slack of each group of paths is listed below, in mode ``func``.

==================  ==============  ==============  ==============
Group               Setup, ss       Hold, ss        Hold, ff
==================  ==============  ==============  ==============
top to partition    -1.486 ns       -0.477 ns       -0.363 ns
partition to top    +0.643 ns       +1.008 ns       +0.374 ns
inside the top      -4.126 ns       -0.877 ns       -0.407 ns
inside a partition  -1.067 ns       +0.268 ns       +0.022 ns
between partitions  +92.291 ns      +1.731 ns       +0.521 ns
==================  ==============  ==============  ==============

The worst setup path across the boundary runs from ``ring_rst_n`` to the
first stage of a partition's reset synchronizer. The worst hold path across
it runs from the top's ``win_close`` register to the partition's
``u_hit_input/close``, which is the exposure that the specification names:
top flops clocked before the taps meet partition flops clocked after them.
Setup fails by 4.126 ns, worst in the top's ranker, and hold by 0.877 ns,
worst at the top's ``seg_valid`` output. Mode ``shift`` gives the same
hold figures within 0.01 ns.

3 Clocks
========

The clock figures over 30,688 flops and 16 SRAM clock pins of both levels
are listed below.

=============  ==============  ==============  ====================
Corner         Insertion       Skew            Tap spread
=============  ==============  ==============  ====================
ss_100C_1v60   9.619 ns        4.141 ns        0.136 ns
tt_025C_1v80   5.345 ns        2.274 ns        0.071 ns
ff_n40C_1v95   3.511 ns        1.509 ns        0.044 ns
Limit          6.0 ns          0.8 ns          0.100 ns
=============  ==============  ==============  ====================

All three miss at ss_100C_1v60. The H-tree was built for the smaller die
and its taps, which matched to 1 ps with placement parasitics, spread by
136 ps once routed and extracted. Insertion adds the partition's own tree
(mean 4.21 ns at ss) to the H-tree's, against the 3.8 and 1.8 ns planned
(design review C3).

4 Hold Buffers, Utilization and Channels
========================================

The results are listed below.

==============================  ===========================  ===========
Check                           Figure                       Limit
==============================  ===========================  ===========
Hold buffers, partition         0.73% (569 cells)            8%
Hold buffers, top               1.97% (362 cells)            8%
Partition starting utilization  25.07%                       50%
Channel between partitions      40.00 um (both)              40 um
==============================  ===========================  ===========

5 Scan and Four-State on the Final Netlists
===========================================

``make checks`` now reads the final databases and netlists. The results
are listed below.

==============================  =========================================
Check                           Result
==============================  =========================================
Partition chains, traced        4 chains of 1,775 and 1,776 flops, two
                                lockup latches
Partition scan shift            pass, 3,614 cycles at 40 ns
Top chains, traced              fail: 4,969 scan enables inside the
                                partitions trace to an undriven net in the
                                linked top netlist
Four-state reset, partition     pass
Four-state reset, top           pass
Broken chain                    both the trace and the shift fail, as
                                they must
Open reset pin                  the four-state check fails, as it must
==============================  =========================================

Two of the project's scripts needed mending for the final netlists. The
tracer did not know ``bufbuf`` cells, which repair put on the partition's
scan enable, and the open-pin case cut the first reset pin of the file,
which in a flat netlist is not the synchronizer's, so the four-state check
passed it. The tracer now passes through ``bufbuf`` and the case finds the
synchronizer's first stage by name. The top's trace failure was not
resolved. The partition alone traces cleanly, and sign-off's structure
check finds no undriven net in the top, so the linked netlist that the
tracer builds is the first suspect. The top's scan shift was not run.

6 Not Run
=========

Clock slew is not measured by the project, since the SDC limits no clock
path. The sign-off command's own clock check measured 317 ps at the
partition and 1,322 ps at the top against its 150 ps limit.
