==================================================================
spc_station run 24: flush count registered, clock leaves split
==================================================================

1 Run
=====

Run station_24 takes the partition at the 30% outline (1,251.20 x
1,626.56 um) through the flow with three changes against run station_23:

- RTL commit ddb5918: the hit buffer registers the entries that a flush
  drops and counts them in the next cycle, so the count over forty entries
  and the discarded counter's adder no longer share a cycle with the entry
  state (run station_23 missed setup by 1.3 to 1.5 ns on
  ``g_counter[5].step``). The discarded counter takes a flush one cycle
  later than before; no document states the counters' lag.
- Commit ad78f37: after the clock tree, every leaf net whose registers slew
  over 0.12 ns at the slow corner on placement parasitics is split in two
  (``flow/common/split_clock_leaves.tcl``), in place of the wire-length
  repair of clock nets.
- Commit 8934928: no diode repair after the global route (below).

The bench and coverage pass on the new RTL at both levels (``signoff run
--only lock,design,bench,coverage``, and with ``mutants`` at the top); the
top's mutant draw catches 27 of 30 and 19 of 20 control mutants, and its
survivors are those already listed in the mutant record.

2 Clock tree trials on run station_23's placement
===================================================

Each trial rebuilt the tree of run station_23's placed database with the
flow's post-tree repair, and was measured at ss_100C_1v60 (latency from the
clk pin to every register clock pin, placement parasitics) and at
tt_025C_1v80 (clock pins over 150 ps and over 110 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Tree
     - mean latency (ns)
     - clock buffers
     - pins over 110 ps, tt
     - pins over 150 ps, tt
   * - run station_23 (wire-length repair at 300 um)
     - 4.11
     - 1,559
     - several hundred
     - 85
   * - c1: clustering 16 / 60 um, buffers every 150 um
     - 4.64
     - 1,423
     - not measured (worst 0.40 ns at ss)
     - --
   * - c2: as c1, no insertion delay
     - 4.62
     - 1,547
     - not measured (worst 0.43 ns at ss)
     - --
   * - c3: leaves split at 0.12 ns, no wire-length repair
     - 4.20
     - 2,253
     - 31
     - --
   * - c4: wire-length repair, then leaves split
     - 4.20
     - 2,175
     - 136
     - --

c3 was taken: the wire-length repair adds chains of buf_6 to buf_12 on
leaf nets, which cannot be split and keep slewing. The clustering settings
of c1 and c2 raised latency and slew. On run station_24 itself the split
added 733 leaf buffers; after the tree the mean latency is 4.42 ns (3.64 to
5.11 ns) at ss and 3 clock pins exceed 150 ps at tt on placement
parasitics.

3 Flow
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Figure
   * - Setup after the clock tree's repair
     - -0.500 ns on 108 endpoints, all scan enables of ring flops (the flow
       mode then timed ``scan_en`` at the functional period; no longer, commit
       2c6740a)
   * - Global route
     - 868 overflow (met3 418, met4 442) at 63.35% usage
   * - Setup after the global-route repair
     - -0.550 ns on 266 endpoints, in the candidate builder
       (``u_builder/stage_2_active``)
   * - Diode repair after the global route (first attempt)
     - 5,886 diodes in its first round, then its incremental route had
       not ended after 60 minutes and was stopped; the stage was rerun
       without the repair (commit 8934928)
   * - Detailed route
     - started with 10 threads on the global route above; the machine was
       shut down during it, so the run has no routed database, no
       sign-off and no figure after the global route

4 Outcome
=========

The run ended in its detailed route when its machine stopped, and was not
taken up again: its RTL, its clock leaf split and its flow settings are
those of the next run (station_25), built from a clean build folder with
the constraint changes made meanwhile (resets' input delay at the pin,
test controls false in the flow mode). Its figures up to the global route
stand above and decided nothing further; the builder's -0.550 ns and the
868 overflow are open items of run station_25.
