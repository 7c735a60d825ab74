================================
Rapakivi-SPC Partition Budgets
================================

1 Budget Rule
=============

The four ``spc_station`` copies are hardened once and timed alone, so every
path that crosses a partition pin is split into a partition share and a top
share. The split is written as input and output delays at the partition pins
in ``constraints/spc_station.sdc``. One set of budgets serves all four
placements, because the copies share one abstract.

Every budget counts from the mean clock arrival at the registers of its own
level (``at_mean_arrival``), so insertion delay does not enter it. The top's
own registers are clocked by the fifth branch of the H-tree, which is
balanced to the partition flops, so both levels count from the same instant
to within the tap spread. A path from a top register to a partition register
meets setup when

    top share + partition share <= T - U

with T = 12.475 ns and U = 0.37 ns (set-up uncertainty), so 12.105 ns in all.
An input delay D gives the top D and the partition 12.105 - D. An output
delay D gives the partition 12.105 - D and the top D.

Every minimum delay is 0.0 ns. The partition repairs hold for data that
arrives at or after its mean clock arrival. The top must not deliver earlier.
Its hold is checked against the partition's timing view and repaired at the
source, where one delay cell serves all four copies of a broadcast bit.

2 Wire Delay
============

Top routes are estimated from a repeated met3 wire between two ``dfxtp_1``
flops, timed at ss_100C_1v60 with the 5% late derate after placement. The
measured figures are listed below.

=====================  ==========  =======================
Repeater and spacing   Delay/mm    Flop to first repeater
=====================  ==========  =======================
``buf_4``, 500 um      1.12 ns     1.05 ns
``buf_8``, 750 um      0.54 ns     1.15 ns
``buf_16``, 750 um     0.43 ns     1.17 ns
=====================  ==========  =======================

The budgets use 0.55 ns/mm, 1.15 ns from a register's clock to its first
repeater, and 0.3 ns for a port buffer.

3 Placements
============

The partition outline of 1,489.48 x 1,770.72 um gives a die of
4,298.52 x 3,581.44 um, with the partitions at its corners and the central column
between them. The four copies differ only in how far their pin group lies
from the top's logic. The longest hit route of each copy is listed below.

===========  ===========  ===================  ===========  ===========
Station      Orientation  Pin group            Faces        Longest hit
===========  ===========  ===================  ===========  ===========
0 (SW)       N            y 1,487 to 1,765 um  west strip   2.07 mm
1 (NW)       FS           y 1,817 to 2,095 um  west strip   2.40 mm
2 (NE)       S            y 1,817 to 2,095 um  east strip   2.40 mm
3 (SE)       FN           y 1,487 to 1,765 um  east strip   2.07 mm
===========  ===========  ===================  ===========  ===========

The template row is captured beside the SRAM outputs in the central column
and reaches the farthest pin group after at most 2.0 mm, from row 1 or 4 of
the opposite SRAM column. The column does not grow with the partitions.
Window close comes from the top's crossing counter over a similar distance.
Segments from the west copies cross the column to the top's input registers
in the east strip, at most 1.6 mm.

4 Budgets
=========

The budgets of the ``clk`` interfaces are listed below. The top's need is the
estimate of section 2 for the longest placement, and the margin is what is
left of its share.

===========================  ======  ======  =========  ========  ======
Ports                        Kind    Budget  Partition  Top need  Margin
===========================  ======  ======  =========  ========  ======
``hit_valid``, ``hit_data``  input   7.6 ns  4.5 ns     7.2 ns    0.4 ns
``hit_ready``                output  8.2 ns  3.9 ns     7.8 ns    0.4 ns
``tpl_*``                    input   6.0 ns  6.1 ns     2.6 ns    3.4 ns
``win_close``, ``win_bx``    input   6.0 ns  6.1 ns     2.6 ns    3.4 ns
``seg_valid``, ``seg_data``  output  6.0 ns  6.1 ns     1.5 ns    4.5 ns
===========================  ======  ======  =========  ========  ======

The hit link passes the top without a register, so its top need includes
the 5.6 ns input delay at the top's south pins, and ``hit_ready`` the 6.2 ns
output delay there. Each of these interfaces meets a register at the
partition pin, so the partition share, at least 3.9 ns, holds a port buffer,
a clock-to-output or set-up time and the wire to the pin. The exception is
``hit_valid``, which passes ten cells of the buffer's occupancy count before
the ``hit_ready`` register and meets its 4.5 ns by 0.08 ns after placement. The larger margins stay with the top, whose wires cross the die.

5 Ring and Scan
===============

The ring runs at 100 ns on ``ring_clk``. A byte leaves one node's register
and enters the next node's register through the top, so the output delay of
one copy and the input delay of the next must leave room for the top wire
between them. With an input delay of 40 ns and an output delay of 70 ns, a
node has 59.6 ns behind its input pins and 29.6 ns ahead of its output pins,
and the top wire may take 10.4 ns. The top's own ring ports keep the
specification's 40 ns.

The scan ports take 40% of the ``clk`` period each way in both modes, which
is 16 ns at the 40 ns shift period. In mode ``shift`` the ring ports move to
``clk`` with the same 40%, because the clock mux then runs the ring flops on
``clk``. The other budgets keep their values in mode ``shift``. Sign-off holds
the scan and ring ports to a share of the period, so that the share follows
the period of each mode.

6 Resets and Crossings
======================

``rst_n`` and ``ring_rst_n`` have an input delay of 0.0 ns and a maximum delay
of 12.475 ns from the pin, with no hold, at both levels. Every transfer
between ``clk`` and ``ring_clk`` is a toggle handshake with held data. Its
paths are bounded to 12.475 ns with the clock latencies ignored, again with
no hold, so that data and toggle differ by less than the two synchronizer
stages of the receiving side.
