================================================
Project checks on the second routed pass
================================================

``make checks`` was run on the final databases of runs station_08 and
top_08. Every check passed, and each check that is meant to fail on a bad
input failed on it.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Scan shift, partition                  4 chains (1,775 to 1,776 flops), 3,614
                                       cycles at 40 ns, pass
Scan shift, top                        20 chains, 3,630 cycles at 40 ns, pass
Scan shift on a broken chain           the trace and the simulation both fail
Four-state reset, partition and top    no control output unknown, pass
Four-state reset, stitched partition   pass
Four-state reset with a reset pin      3 output groups unknown, fails as
left open                              expected
=====================================  =======================================

The top's chains did not trace on the first pass (4,970 faults). The
tracer gave up on a scan enable after 32 buffers, and the top's
``scan_en`` passes 27 buffers across the die before the five inside a
partition. It now follows up to 1,000. On this pass the partition's chain
2 first stopped at a probe buffer (``sky130_fd_sc_hd__probec_p_8``) that
the repair had placed; the tracer now counts the probe buffers as buffers,
and the flow sets them dont-use again (run station_08).

``make own-checks`` on the same layouts, from the sign-off runs' netlists
and extracted parasitics, reads:

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Flat timing                            setup -4.524 ns (``hit2_data`` into
                                       station 2), hold -0.909 ns at ss and
                                       -0.522 ns at ff (``tpl_valid`` and
                                       ``tpl_generation`` into station 3), fail
Clock insertion, ss / tt / ff          11.350 / 6.731 / 4.443 ns, fail
Skew, ss                               6.022 ns, fail
Partition clock pin spread, ss / ff    1.438 / 0.513 ns, fail
Hold buffers, partition / top          0.40% / 2.98% of cell area, pass
Starting utilization                   24.97%, fail; channels 40.00 um, pass
=====================================  =======================================

The tap spread was 136 ps on the first pass. The H-tree is built by the
same script, but its met5 and met4 legs now run through a top whose
detailed route stopped with 27,237 markers, so the spread is not yet a
figure of the tree itself.
