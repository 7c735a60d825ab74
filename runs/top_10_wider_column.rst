=================================================
spc_top run 10: wider column, partition reshaped
=================================================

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
430 at the east die edge,
where each segment net needs one vertical step over the south-east
partition between its port buffer's row and its met5 pin. The setup miss
of trial w2 is on the template store's capture registers beside the
taller C23.

3 Decision
==========

The column of trial w2 (1,659.56 um) is taken. With the netlist of the
partition's RTL change the outline at 25% is 1,328.94 x 1,778.88 um, and
the die 4,317.44 x 3,597.76 um (1.200:1).

4 Open
======

- 2,115 overflow remain at global routing, in the spine at mid-height and
  at the segment pins.
- The setup miss on the template store's capture registers.
- The trials stopped at global routing and read reshaped views of an
  older partition.
