========================================
spc_top run 10: wider column, taller C23
========================================

1 Cause
=======

Run top_09 left 24,142 overflow after global routing, most of it vertical
wiring that spilled from the strips and the spine over SRAM rows 2 and 3.
A trial with wider strips had cut it to 7,892 but broke the die's 1.2:1
ratio, because the partition kept its size. The partition outline is now
derived from its starting utilization and the column width together
(``flow/spc_station/outline.tcl``), so a wider column gives a narrower,
taller partition and a taller column at the same ratio.

2 Trials
========

Two trials ran the top from synthesis to global routing with four
threads. Each read the abstract of run station_09 reshaped to the outline
that 25% starting utilization gives with its column: every interface pin
kept its distance from the north edge, and the clock and control pins
moved to the new mid-height. Timing rests on the partition views of run
station_09 and is an estimate.

The table below gives both trials against run top_09. Setup and hold are
the flow's figures at ss_100C_1v60 after its repair at global routing.

.. list-table::
   :header-rows: 1
   :widths: 8 26 14 6 6 6 6 6 8 8 8

   * - Trial
     - Column (west, east, spine; C23, C12 and C34)
     - Die (um)
     - met1
     - met2
     - met3
     - met4
     - met5
     - Total
     - Setup (ns)
     - Hold (ns)
   * - top_09
     - 150, 220, 120; 240, 120
     - 4,147.9 x 3,347.5 (1.239:1)
     - 1,285
     - 7,550
     - 1,133
     - 13,213
     - 961
     - 24,142
     - -0.039
     - -0.092
   * - w1
     - 200, 280, 160; 240, 120
     - 4,187.5 x 3,489.0 (1.200:1)
     - 168
     - 1,647
     - 88
     - 2,693
     - 84
     - 4,680
     - -0.106
     - -0.185
   * - w2
     - 220, 300, 180; 300, 150
     - 4,226.4 x 3,521.6 (1.200:1)
     - 69
     - 729
     - 48
     - 1,227
     - 42
     - 2,115
     - -0.566
     - +0.007

The congestion report of trial w2 lists 1,377 overflowing gcells. About
1,040 of its overflow lie in the spine and beside it at mid-height, and
430 at the east die edge, where the segment nets step vertically over the
south-east partition. The setup miss of trial w2 is on the template
store's capture registers.

Further trials on the same reshaped views looked at the mid band. Each
partition's pin group reaches 284 um from its inner edge, so the four
groups span the mid-line by about 300 um each way. With C23 240 to 300 um
high they sat beside SRAM rows 2 and 3, where only the strips and the
spine carry vertical wires, and their fan-in spilled over the SRAMs. A
C23 of about 620 um lies beside all four groups and opens the whole
column width there. Confined to the strips, the ranker was strung along
the east strip past SRAM row 2, and its own nets made half of the 545
vertical crossings there, so C23 was opened to the top's logic, with the
240 um soft band at mid-height kept for buffers. The table below gives
these trials. Trials A to D1 used the partition at 50% (862.96 x
1,302.88 um in trial C), which does not route (run station_10), and are
kept for the cause only.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 10

   * - Trial
     - Change
     - met4
     - Total
     - Setup (ns)
     - Hold (ns)
   * - A
     - 50% partition, 200/280/160, C23 623.7 um with capture rows only
     - 226
     - 231
     - +0.039
     - +0.031
   * - B
     - A with C23 open to the top's logic, 150/280/140
     - 180
     - 189
     - +0.001
     - +0.040
   * - C
     - B at 150/220/120
     - 253
     - 269
     - -0.045
     - +0.030
   * - D1
     - C with the segment pins 300 um below the partition channel
     - 109
     - 109
     - -0.160
     - +0.036
   * - G
     - C's scripts with the 25% partition, 150/220/120
     - 456
     - 583
     - -0.104
     - +0.033
   * - H2
     - w2's column with C23 of 620 um open to logic, C12 and C34 120 um
     - 244
     - 257
     - +0.011
     - +0.032
   * - H3
     - H2 at 200/280/160
     - 296
     - 348
     - +0.121
     - +0.031

In trial H2 the router's heat map shows 36 over-capacity gcells over SRAM
rows 2 and 3, where run top_09 had 7,599, and 301 over the partitions.
The rest is the segment nets' vertical steps over the south-east
partition: their pins lay within 40 um below the partition channel,
beside the partition's own pin group, whose fan-in takes the horizontal
tracks at the strip edge.

.. image:: top_10_congestion.png

The picture shows the global route's usage of run top_09, trial C and
trial H2, at one scale (grey blocked, red over capacity).

3 Decision
==========

The C23 of trial H2 (620 um, open to the top's logic, with the 240 um soft
band at mid-height), the segment pins of trial D1 and each segment port
buffer on a row within its pin's gcell row are taken. The wider column of
trial w2 was taken first, with the partition outline derived from it, but
the partition netlist that was to fill that outline did not route (run
station_11). The top therefore keeps the routed partition of run
station_09 and its column of 1,449.56 um (150, 220 and 120 um), as in
trial G, and the die stays 1.239:1 (run top_11).

4 Open
======

- The segment nets' steps over the south-east partition.
- C23's logic runs met3 at 90% to 99% in about 290 gcells of trial C,
  a risk for detailed routing.
- The trials stopped at global routing and read reshaped views of an
  older partition, so their timing is an estimate.
