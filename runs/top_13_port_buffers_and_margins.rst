===================================================
spc_top run 13: sized port buffers, repair margins
===================================================

1 Change
========

Run top_12 routed to the end, but its segment port buffers slewed 2.09 ns
(some were a buf_2 that placement's repair had left, and a fixed cell is
not resized), hold read -0.095 ns at tt_025C_1v80 where the flow's fast
corner had passed with +0.03 ns, and setup lost 0.66 ns between global
route and sign-off. Run top_13 changes three settings and nothing else:

- every segment port buffer becomes a buf_12 when it is fixed in its row
  (``port_buffers.tcl``);
- the repairs keep 0.15 ns of hold margin and 0.3 ns of setup margin.

A first attempt also repaired antennas at global route by layer jumpers
alone. That repair took the estimated violations from 2,631 to 1,390, but
the detailed route refused the database ("Global routing failed"), so the
jumpers were dropped and the run restarted at global route. The run began
as trial w5 in a separate tree and build. The committed flow rebuilds the
same stages, so its build was taken over unchanged (every stage digest
matched).

2 Route
=======

Global routing left 215 overflow (181 on met4, over the south-east
partition as in run top_12), and its repair left setup at +0.046 ns and
hold at +0.090 ns (ss_100C_1v60). The detailed route ran 20 iterations
and ended with 123 markers::

  iterations 0 to 3    33,511  18,138  16,851  6,482
  iterations 4 to 7     3,539   2,207   1,469    976
  iterations 8 to 11      764     703     344    234
  iterations 12 to 19     216     178     167    141    123    234    132    123

The markers lie where those of run top_12 lay: on the segment nets of the
highest pins over the south-east partition, and on one signal net
(``net20806``) at the pins of SRAM 5.

3 Sign-off
==========

The table below compares the items that fail with run top_12.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - top_12
     - top_13
   * - Router markers (sign-off's checker) / shorts in the trace
     - 162 / 36
     - 134 / 30
   * - KLayout DRC markers
     - 37
     - 26 (m5.2 23, m3.2 2, via4.2 1) and the partition's 3 m1.2
   * - LVS shorts
     - 9
     - 7
   * - Antenna, nets over the ratio
     - 1,871
     - 1,845
   * - Setup, ss_100C_1v60 (ns)
     - -0.759 (47 endpoints)
     - -0.385 (19 endpoints, ``u_mirror_filter`` into ``u_ranker/select``)
   * - Output setup, ss_100C_1v60 (ns)
     - met
     - -0.140 at ``hit3_ready``
   * - Hold, worst corner (ns)
     - -0.095
     - +0.039
   * - Recovery, mode shift (ns)
     - -0.297
     - met
   * - Port skew, ss_100C_1v60 (ns)
     - 1.845
     - 1.892 (``u_bx_counter/bc0_sample`` clocked early)
   * - Clock slew, tt_025C_1v80 (ps)
     - 392
     - 767 (capture clocks beside SRAM 4)
   * - Slew / capacitance pins, ss_100C_1v60
     - 887 / 224
     - 796 / 197

The port buffers meet their slew now, and the worst slew is on the
mirror filter's inputs from the partitions (2.04 ns). The SRAM outputs
still drive up to 70 fF against their view's 27.56 fF limit, and the
``ring_clk`` port 394 fF against 353 fF.

Bench, coverage (99.5% of lines, 98.5% of branches), mutants (90% and
80%), gate-level simulation, equivalence, RTL match, structure,
crossings, placement, macros, grid, power (227 mW), IR drop (0.59%),
parasitics, corners, SDC, constraints and exceptions passed, 22 checks in
all (SIGNOFF OPEN). ``levels`` stays open on the partition's own run. The
run was made with ``--record``, so ``runs/signoff.csv`` holds its figures.
``make checks`` passed on this layout: all 20 top chains and 4 partition
chains shift at 40 ns, and no control output is unknown after reset.

4 Trial w6
==========

A trial started each segment port buffer 60 sites (27.6 um) west of the
strip's east end, away from the 422 pins that the south-east partition
has on its west edge between y = 810 and 1,648 um. Its global route left
263 overflow, against 215, and the vertical overflow over the partition
stayed within 150 um of the east edge at y = 1,000 to 1,600 um. The
buffers' place at the strip edge is therefore not the cause, and the trial
was not taken further. The overflow lies next to the pins themselves, at
the highest segment pins. Of the 138 gcell rows that hold segment pins,
24 hold two and 14 hold a pin beside a met5 supply strap, but both kinds
are spread evenly over the whole pin range (4 and 1 of them above
y = 1,200 um), so they alone do not explain why the overflow gathers at
the highest pins. The nets of those pins run down from the ranker beside
the partition's pin group, which is the next thing to check.

5 Trial w7
==========

The top's register tree reaches its flops about 1.9 ns before the
partitions' flops at ss_100C_1v60 (``u_bx_counter/bc0_sample`` at 4.35 ns
against a mean of 6.25 ns), and the H-tree script's delay stages are set
to none. A trial with two stages (``HTREE_TOP_DELAY_STAGES=2``, about
1.9 ns at ss_100C_1v60) reached global route with 248 overflow. Its repair
there left recovery at -1.747 ns on 2,287 endpoints, ``rst_n`` into the
capture flops' reset pins, against +0.046 ns setup in this run, with hold
at +0.150 ns. The reset's budget follows the mean clock arrival, which the
delay moves, so the stages need the reset tree and its budget derived
again. The trial was stopped before its detailed route.
