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

The budgets are checked on the flat netlist of both levels by ``make
own-flat-timing``, which times the top's constraints through the four
partition netlists with each level's sign-off parasitics. For every
interface of every copy it reports the worst slack of the paths from the
copy's input pins into its registers and from its registers out through its
output pins. It runs setup and hold at ss_100C_1v60 in mode ``func``, and
hold at ss_100C_1v60 in mode ``shift`` and at ff_n40C_1v95 in both modes.
Port delays there count from the mean clock arrival over the registers of
both levels, so paths from and to the top's pins can differ from the top's
own sign-off by that shift. The tables of sections 4 to 6 give its figures
for the partition of run station_16 in the top of run top_17, in ns, and a
negative figure is a miss.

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

The partition outline is 1,349.18 x 1,653.76 um, set at 25% starting
utilization by ``make station-outline`` (run station_07) and built in runs
station_16 and station_18. ``make top-outline`` derives the die of
4,147.92 x 3,346.96 um from the partition abstract, and run top_17 is built
on it. The partitions sit at its corners with the central column between
them. The four copies differ only in how far their pin group lies from the
top's logic.

The placements are listed below. Each distance is the longest Manhattan
distance in run top_17 from the driving register, or from the die pin for
the hit links, to the partition pin, or from the partition pin to the
capturing register for the segments.

===========  ===========  ===================  ===========  =======  ========  =======  ========
Station      Orientation  Pin group            Faces        Hit      Template  Window   Segments
===========  ===========  ===================  ===========  =======  ========  =======  ========
0 (SW)       N            y 1,370 to 1,648 um  west strip   1.48 mm  1.90 mm   0.64 mm  1.60 mm
1 (NW)       FS           y 1,699 to 1,977 um  west strip   2.08 mm  2.13 mm   0.26 mm  2.04 mm
2 (NE)       S            y 1,699 to 1,977 um  east strip   2.17 mm  2.19 mm   1.36 mm  1.02 mm
3 (SE)       FN           y 1,370 to 1,648 um  east strip   1.49 mm  2.00 mm   1.73 mm  1.14 mm
===========  ===========  ===================  ===========  =======  ========  =======  ========

The hit links enter on the south edge below the column. The template row is
captured beside the SRAM outputs in the central column and reaches the
farthest pin group after at most 2.19 mm. Window close comes from the top's
crossing counter in the west half of the column, so the east copies lie
farthest from it. Segments go to the mirror filter's registers in the east
half of the column, at most 2.04 mm from the north-west copy. The column does not
grow with the partitions.

4 Budgets
=========

The budgets of the ``clk`` interfaces are listed below. The top's need is
the estimate of section 2 over the longest distance of section 3, and the
margin is what is left of its share.

===========================  ======  ======  =========  ========  ======
Ports                        Kind    Budget  Partition  Top need  Margin
===========================  ======  ======  =========  ========  ======
``hit_valid``, ``hit_data``  input   7.6 ns  4.5 ns     7.1 ns    0.5 ns
``hit_ready``                output  8.2 ns  3.9 ns     7.7 ns    0.5 ns
``tpl_*``                    input   6.0 ns  6.1 ns     2.7 ns    3.3 ns
``win_close``, ``win_bx``    input   6.0 ns  6.1 ns     2.4 ns    3.6 ns
``seg_valid``, ``seg_data``  output  6.0 ns  6.1 ns     1.7 ns    4.3 ns
===========================  ======  ======  =========  ========  ======

An input from a top register needs 1.15 ns to the first repeater, the wire
at 0.55 ns/mm and 0.3 ns for the port buffer. The segments need the wire and
0.62 ns for the port buffer and the capturing register's set-up time. The
hit link passes the top without a register, so its top need includes the
5.6 ns input delay at the top's south pins, and ``hit_ready`` the 6.2 ns
output delay there. Each of these interfaces meets a register at the
partition pin, so the partition share, at least 3.9 ns, holds a port buffer,
a clock-to-output or set-up time and the wire to the pin. The exception is
``hit_valid``, which passes ten cells of the buffer's occupancy count before
the ``hit_ready`` register and meets its 4.5 ns by 0.08 ns after placement.
The larger margins stay with the top, whose wires cross the die.

The flat slack of these interfaces is listed below.

==========  ==============  ======  ======  ======  ======
Ports       Session, check  0 (SW)  1 (NW)  2 (NE)  3 (SE)
==========  ==============  ======  ======  ======  ======
``hit_*``   ss func setup   1.482   1.306   1.053   0.970
``hit_*``   ss func hold    1.763   1.611   1.719   1.874
``hit_*``   ss shift hold   1.758   1.606   1.714   1.870
``hit_*``   ff func hold    0.555   0.526   0.564   0.596
``hit_*``   ff shift hold   0.553   0.524   0.561   0.594
``win_*``   ss func setup   7.098   6.818   7.984   8.083
``win_*``   ss func hold    1.599   1.079   1.336   1.104
``win_*``   ss shift hold   1.599   1.079   1.336   1.104
``win_*``   ff func hold    0.373   0.209   0.265   0.182
``win_*``   ff shift hold   0.373   0.209   0.265   0.182
``tpl_*``   ss func setup   5.430   5.580   5.808   5.716
``tpl_*``   ss func hold    0.674   0.744   0.740   0.743
``tpl_*``   ss shift hold   0.674   0.744   0.740   0.743
``tpl_*``   ff func hold    0.031   0.075   0.074   0.067
``tpl_*``   ff shift hold   0.031   0.075   0.074   0.067
``seg_*``   ss func setup   5.756   5.927   6.608   7.028
``seg_*``   ss func hold    2.115   2.574   2.027   1.612
``seg_*``   ss shift hold   2.115   2.574   2.027   1.612
``seg_*``   ff func hold    0.739   0.877   0.682   0.548
``seg_*``   ff shift hold   0.739   0.877   0.682   0.548
==========  ==============  ======  ======  ======  ======

Every ``clk`` interface meets setup and hold at all four placements. The
hit links keep the least setup slack, 0.970 ns at the south-east copy
(``hit3_valid`` into its ``hit_ready`` register) and 1.053 ns at the
north-east copy (its ``hit_ready`` register out to ``hit2_ready``). The
template broadcast keeps the least hold slack, 0.031 ns at ff_n40C_1v95
into the south-west copy (``g_capture[3].captured[19]`` far copy to
``u_template_port/row[115]``).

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

The flat slack of the ring and scan ports is listed below. The ring's setup
is timed on ``ring_clk`` in mode ``func``.

==========  ==============  ======  ======  ======  ======
Ports       Session, check  0 (SW)  1 (NW)  2 (NE)  3 (SE)
==========  ==============  ======  ======  ======  ======
``ring_*``  ss func setup   91.955  91.061  91.061  91.935
``ring_*``  ss func hold    0.895   2.129   2.139   2.139
``ring_*``  ss shift hold   0.729   1.981   1.955   1.955
``ring_*``  ff func hold    0.195   0.658   0.658   0.658
``ring_*``  ff shift hold   0.113   0.608   0.590   0.590
``scan_*``  ss func setup   1.004   2.283   2.494   1.425
``scan_*``  ss func hold    2.280   1.789   1.564   2.553
``scan_*``  ss shift hold   2.275   1.785   1.560   2.549
``scan_*``  ff func hold    0.749   0.540   0.480   0.880
``scan_*``  ff shift hold   0.747   0.538   0.477   0.878
==========  ==============  ======  ======  ======  ======

Both interfaces meet at all four placements. The south-west copy takes the
ring from the top's own node (``u_top_ring``), so its ring hold is the
smallest, 0.113 ns at ff_n40C_1v95 in mode ``shift``. The scan figures in
mode ``func`` are the ``scan_in`` pins into the scan data inputs at 40% of
the 12.475 ns period, and ``test_mode`` and ``scan_en`` are constant in
both modes. Setup in mode ``shift`` is not run by the flat check, so the
scan and ring ports at the 40 ns shift period have no setup figure here.

6 Resets and Crossings
======================

``rst_n`` and ``ring_rst_n`` have an input delay of 0.0 ns and a maximum delay
of 12.475 ns from the pin, with no hold, at both levels. Every transfer
between ``clk`` and ``ring_clk`` is a toggle handshake with held data. Its
paths are bounded to 12.475 ns with the clock latencies ignored, again with
no hold, so that data and toggle differ by less than the two synchronizer
stages of the receiving side.

The flat slack of the reset pins is listed below. They have no hold check
in any mode, so only setup at ss_100C_1v60 in mode ``func`` is given.

==========  ==============  ======  ======  ======  ======
Ports       Session, check  0 (SW)  1 (NW)  2 (NE)  3 (SE)
==========  ==============  ======  ======  ======  ======
resets      ss func setup   0.886   1.255   0.169   -0.141
==========  ==============  ======  ======  ======  ======

The resets miss at the south-east placement. ``rst_n`` reaches the first
stage of ``u_ring/u_channel.u_ring_up_sync`` in ``u_station_3`` 0.141 ns
after its 12.475 ns bound, and the north-east copy keeps only 0.169 ns. The
reset pins are on the west edge, so the east copies are the farthest from
them.
