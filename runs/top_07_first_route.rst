=====================================================
spc_top run 07: first route and sign-off
=====================================================

1 Run
=====

The top of run top_06 was routed globally with its overflow allowed, then
routed in detail for one iteration, filled with filler cells and streamed
to GDS with the partition's and the SRAMs' layouts in place of their
abstracts (``make top-route``, ``make top-final``). Repair after global
routing and diode repair were left out (run top_06). ``signoff run
signoff/spc_top.toml`` then judged every check with eight jobs, and
``make own-checks`` read its extracted parasitics together with those of
the partition's run station_06.

The global route after the tree, with no repair, reads::

  met1            738033        212125           28.74%            11 /  3 / 47645
  met2            601215        234998           39.09%             3 / 13 / 80581
  met3            526763        104462           19.83%            10 /  3 / 15030
  met4            349813         74536           21.31%             1 /  6 / 19608
  met5             69847          8973           12.85%             1 /  1 / 1518
  Total          2285671        635094           27.79%            26 / 26 / 164382

The first detailed-route iteration took 30 minutes on six threads and ended
with 1,692,656 markers. The route is a record of where the floorplan fails,
not a layout to refine: the overflow lies over the SRAM column and the
east partitions, where only met5 is free and runs east to west
(design review C2).

2 Sign-off
==========

The main results of the sign-off run are listed below, with extracted
parasitics. Paths that touch an SRAM rest on its typical view and are
estimates.

==============================  ==================================================
Check                           Result
==============================  ==================================================
lock, design, bench, coverage   pass
equiv, rtl, structure           pass, scan compared with ``scan_en`` and
                                ``test_mode`` held at 0
gatesim                         the synthesized netlist passes every run; the
                                final netlist fails every run from one random
                                start (seed2): a ring_out frame during the first
                                reset
placement, parasitics, corners  pass
sdc, constrained, exceptions    pass
slack, ss_100C_1v60 func        setup -4.126 ns (63 endpoints), mirror filter
                                to ranker; hold -0.594 ns (17 endpoints)
slack, ff_n40C_1v95 func        hold -0.344 ns (114 endpoints)
slack, ss_100C_1v60 shift       recovery -1.218 ns from ``ring_rst_n``
                                (1,397 endpoints)
clocks                          port skew 1.93 ns against 0.5 ns, clock slew
                                1,322 ps against 150 ps at tt_025C_1v80
electrical                      3,755 slew and 326 capacitance pins over at
                                ss_100C_1v60, worst at the SRAM write data
grid                            44 supply pins of the H-tree buffers on no net
ir                              not computed, for the same buffers
antenna                         2,118 nets
routing                         38,497 markers of sign-off's checker, on every
                                metal and cut layer
drc                             83,135 markers of the KLayout deck
lvs                             211 shorts, and wires against the inner met1 of
                                the SRAMs (23,606) and partitions (10,494) at
                                their edges
mutants                         90% of the draw and 75% of the control draw
power                           107.7 mW at tt_025C_1v80, of which 88.8 mW
                                in the SRAMs and partitions (estimate)
macros                          the partition's LEF differs from the abstract
                                that the layout was made with in 7 layers
==============================  ==================================================

3 Causes
========

- The H-tree buffers are dont_touch, and global_connect leaves them off the
  supply nets, so ``htree.tcl`` must connect its own buffers.
- The top was routed with the abstract of the partition's clock tree stage
  (run station_05). The flow now takes the routed partition's views, and
  the next run of the top reads them.
- The setup miss lies in the ranker's compare tree fed from the mirror
  filter across the east strip, and the hold misses in the ranker's scan
  paths, which no repair after global routing mended.
- The seed2 failure of the final netlist shows state that the first reset
  does not clear in time at the ring output. The RTL and the synthesized
  netlist pass from the same starts, so scan insertion or the reset tree is
  the suspect.

4 Not Run
=========

Diode repair, repair after global routing and any detailed-route
iteration after the first.
