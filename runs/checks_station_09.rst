=================================================
Project checks on the partition of run station_09
=================================================

``make checks`` was run on the final databases of runs station_09 and
top_08; the top's layout is unchanged, and its partitions are now the
routed partition of run station_09. Every check passed, and each check
that is meant to fail on a bad input failed on it.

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

``make own-checks`` on the same layouts, from the sign-off runs' netlists
and extracted parasitics, reads:

=====================================  =======================================
Check                                  Result
=====================================  =======================================
Flat timing                            setup -4.566 ns (``hit2_data`` into
                                       station 2), hold -0.799 ns at ss and
                                       -0.469 ns at ff (``tpl_valid`` into
                                       station 3), fail
Setup inside a partition, ss           -1.644 ns, as the partition's own
                                       sign-off
Clock insertion, ss / tt / ff          11.350 / 6.731 / 4.443 ns, fail
Skew, ss                               6.052 ns, fail
Partition clock pin spread, ss / ff    1.438 / 0.513 ns, fail
Hold buffers, partition / top          0.40% / 2.98% of cell area, pass
Starting utilization                   24.97%, fail; channels 40.00 um, pass
=====================================  =======================================

The partition's own figures moved with run station_09 (setup inside a
partition -1.644 ns, was -4.362 ns). The boundary and clock figures
belong to the top of run top_08, whose detailed route stopped with
27,237 markers, and did not change.
