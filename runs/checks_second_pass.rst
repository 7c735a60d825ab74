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

The project's clock, flat-timing, hold-buffer and utilization checks
(``make own-checks``) were not run on this pass.
