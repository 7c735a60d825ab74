=================================================================
spc_top run 24: resets timed from the pin, split clock leaves
=================================================================

1 Run
=====

Run top_24 takes the top at the 30% partition outline (die 3,951.96 x
3,292.56 um) through the flow on the abstract of run station_24's placed
partition (its own clock tree, no timing repair). Against run top_19 it
has:

- the present RTL (slots' best pair, chip selects gated in test, the
  flush count registered; commit ddb5918);
- a buffer on the ``ring_clk`` pin beside the pin (commit 44b3828), where
  run top_19 read 1.538 ns of slew on that port, and the clock leaves
  split at 0.12 ns as in the partition;
- commit 0bced08: ``rst_n`` and ``ring_rst_n`` take an input delay of zero
  at the pin. With the mean clock arrival as their input delay (8.18 ns at
  the top after the tree) the flow read ``rst_n`` into the far partition
  2.253 ns short after the clock tree; the same bound gave the flat
  -1.061 ns of runs station_18 and top_19. Sign-off's reset bound counts
  from the pin.

2 Flow
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Figure
   * - Setup after the clock tree's repair
     - -0.021 ns (with the old reset input delay: -2.253 ns at ``rst_n``)
   * - Split clock leaves
     - 288 buffers
   * - Global route
     - about 753 overflow (met5 431, met4 275, met2 46)
   * - Setup and hold after the global-route repair
     - +0.228 ns, +0.148 ns (the hold margin is 0.15 ns)
   * - Detailed route (6 threads, 1 h 12 min)
     - 35,472 markers in the first iteration, 251 at the end

Of the 251 markers 206 involve the segment output nets, whose met5 pins on
the east edge run over the south-east partition and short to its
obstruction and the straps there; the rest lie at the top of SRAM row 2,
where the mirror filter and ranker gather (region C23).

3 Outcome
=========

The machine stopped before the final stage, so the run has no GDS and no
sign-off. It decided one trial: the segment output pins were moved to the
north edge above the SRAM columns on met2 (branch top-25, commit fbb9836),
so that the segment nets no longer cross a partition. The figures above
are the flow's own logs of the run.
