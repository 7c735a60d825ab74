=======================
Rapakivi-SPC Floorplan
=======================

1 Design
========

The top level ``spc_top`` is a rectangle of 4,147.92 x 3,346.96 um, as
built in run top_17 on the partitions of run station_16. The four
``spc_station`` partitions fill its corners, and a central column between
them holds the eight template SRAMs and the top's own logic. Every
partition copy keeps its pin group at the inner corner next to the
horizontal channel at mid-height. Each group reaches 284 um from the
partition's inner edge, so the template broadcast, the hit links and the
segment buses all meet in a band about 600 um high around the die's
mid-line. The middle SRAM channel C23 spans that band across the column
and holds most of the top's logic. The clock enters at the south-west
corner and the hit links on the south edge. The segments leave on the east
edge below the south-east partition's pin group, and the ring enters and
returns on the west edge.

The flow scripts are ``flow/spc_top/*.tcl``. They place every object by
query (partitions by instance name, SRAMs by master, capture flops by the
``dout1`` nets), so they follow the partition outline when it changes.
``make top-check`` holds a placed database to the rules of section 10.

2 Outline
=========

The partition outline comes from the ``spc_station`` flow, which sizes it
for 30% starting utilization of the synthesized netlist with its scan
flops (``make station-outline``). The specification asks for 50%, but no
netlist tried routes globally at 50% (runs station_19 to 22, design review
F1). The layouts of record, runs station_18 and top_19, were built at 25%
from the first RTL freeze. The top
outline is derived from the partition and from the fixed width of the
central column. The column is built from the items below, from west to
east.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Item
     - Width (um)
     - Purpose
   * - West strip
     - 150.00
     - hit links of stations 0 and 1, broadcast to the west pin groups,
       ring node
   * - SRAM column L
     - 479.78
     - SRAMs 0 to 3
   * - Spine
     - 120.00
     - clock trunk, window and row control, SRAM port 0
   * - SRAM column R
     - 479.78
     - SRAMs 4 to 7
   * - East strip
     - 220.00
     - hit links of stations 2 and 3, segment buses to the east pins,
       segment port buffers
   * - Column
     - 1,449.56
     -

The plan's column was 1,319.56 um, with strips of 150 um and a 60 um spine.
The east strip takes every segment bus and the spine every SRAM's port 0,
and with the narrower column both overflowed in global routing (run
top_08), so they were widened. A wider column (220, 300 and 180 um) with a
partition outline derived beside it lowered the top's overflow (run
top_10), but the partition netlist meant to fill that outline did not route
and was withdrawn (run station_11). The top therefore keeps the routed
partition of run station_09 and the column of 1,449.56 um.

The die follows from two partitions across the column and two partitions
above each other with the 39.44 um channel between them. ``make
top-outline`` prints the die and core from the partition abstract in use,
as the floorplan stage takes them. The figures in the table below are for
the partition of 1,349.18 x 1,653.76 um built in runs station_16 and
station_18, and the die is that of run top_17.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Derivation
     - Value
   * - Die width
     - 2 x 1,349.18 + 1,449.56
     - 4,147.92 um
   * - Die height
     - 2 x 1,653.76 + 39.44
     - 3,346.96 um
   * - Aspect ratio
     - width / height
     - 1.239
   * - Core
     - die inset by 1.38 um (3 sites) and 2.72 um (1 row)
     - 4,145.16 x 3,341.52 um
   * - Macro area
     - 4 partitions and 8 SRAMs
     - 75% of the core

The partition was shaped for the plan's column, so the die is 1.239 times
wider than tall instead of 1.2, within the 1.15 to 1.25 that the floorplan
check allows. The core is inset so that no rail or tap reaches past the
die edge. The floorplan stage rounds it down to whole sites and rows, and
the database of run top_17 holds a core of 4,145.06 x 3,340.16 um. The
partitions and SRAMs are placed through odb, because the partitions touch
the die edge outside the last whole row.
``flow/spc_top/outline.tcl`` computes both boxes from the partition LEF, so
a new partition size only needs a new abstract.

2.1 Outline of the frozen netlist
---------------------------------

The RTL is frozen at commit d000f96. Its synthesized partition has 50,737
cells, 599,489 um2 with every flop counted at its scan twin's area. The
outline that the specification's 50% gives it, with the built column of
1,449.56 um and channel of 39.44 um, is derived by ``make
station-outline-freeze``; the implemented outline at 30% by ``make
station-outline``. The table below gives both beside the first freeze
(commit eaa4b6d) at 50% and the layouts of record at 25%.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Quantity
     - d000f96 at 50%
     - d000f96 at 30%
     - eaa4b6d at 50%
     - eaa4b6d at 25%
   * - Partition outline (um)
     - 911.72 x 1,343.68
     - 1,251.20 x 1,626.56
     - 859.28 x 1,300.16
     - 1,349.18 x 1,653.76
   * - Die (um)
     - 3,273.00 x 2,726.80
     - 3,951.96 x 3,292.56
     - 3,168.12 x 2,639.76
     - 4,147.92 x 3,346.96
   * - Die area (mm2)
     - 8.925
     - 13.012
     - 8.363
     - 13.883
   * - Global route
     - 69,349 overflow (run station_21)
     - no overflow (trial r30)
     - 88,722 overflow (run station_19)
     - no overflow (run station_18)

The specification's die-area goals in the sign-off limits are those of the
first freeze at 50%. The present netlist is larger, because its slots keep
their own best pair, and routes only at 30%, so both goals stand open
(design review F1).

3 Partitions
============

The copies are mirrored and never rotated, as their one abstract allows
(LEF ``SYMMETRY X Y``). In the R0 abstract every signal pin is on the east
edge, the clock at its middle and the interface group at its north end.
The placement below puts each group at the inner corner beside the
mid-height channel and each clock pin at the middle of the inner edge.

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 24 24

   * - Instance
     - Corner
     - Orientation
     - Origin (um)
     - Clock pin (um)
   * - ``u_station_0``
     - south-west
     - N (R0)
     - 0, 0
     - 1,349.18, 826.54
   * - ``u_station_1``
     - north-west
     - FS (MX)
     - 0, 1,693.20
     - 1,349.18, 2,520.42
   * - ``u_station_2``
     - north-east
     - S (R180)
     - 2,798.74, 1,693.20
     - 2,798.74, 2,520.42
   * - ``u_station_3``
     - south-east
     - FN (MY)
     - 2,798.74, 0
     - 2,798.74, 826.54

The channel between north and south copies is 39.44 um, the widest
multiple of the 0.68 um met3 pitch within the specification's 40 um for a
plain channel. With it the mirrored north copies' met3 pins lie on the
top's tracks; at 40 um they lay 0.12 um off them, and the detailed router
reached all 844 of them off track (run top_11). It holds no cells (hard
blockage, rows removed) and carries only the west pins and the wires
between the pin groups of each pair.

4 SRAM columns
==============

Each column holds four SRAMs of 479.78 x 397.5 um, numbered rows 1 to 4
from the south. Port 1 (``dout1``, ``clk1``) is on the top edge of the R0
macro and port 0 on its bottom edge. Rows 1 and 2 are placed R0 and rows 3
and 4 MX, so rows 2 and 3 face their ``dout1`` pins into the middle
channel C23, rows 1 and 4 into C12 and C34, and port 0 faces the other
side of each row.

The router has reached the SRAM pins cleanly only where the top edge of
the macro lies 0.8 to 1.5 um above a multiple of 6.9 um (2.5 and 3.6 um
overflowed). Every top edge is therefore snapped to 6.9 k + 1.1 um. C23 is
620 um high, rounded up to the grid by at most one step, and centred on
the die's mid-line within one step. C12 and C34 are the smallest
grid-conforming channels of at least 120 um.

The pin groups of the four partitions span about 300 um on each side of
the mid-line. A C23 of 620 um lies beside all four groups, so their fan-in
can use the whole width of the column. With C23 at 240 to 300 um the
groups sat beside SRAM rows 2 and 3, where only the strips and the spine
carry vertical wires, and their wiring spilled over the SRAMs (run
top_10). The resulting rows are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Row
     - Orientation
     - Bottom (um)
     - Top (um)
     - Facing channel
   * - 1
     - R0
     - 445.40
     - 842.90
     - C12 (``dout1``), south strip (port 0)
   * - 2
     - R0
     - 962.90
     - 1,360.40
     - C23 (``dout1``), C12 (port 0)
   * - 3
     - MX
     - 1,984.10
     - 2,381.60
     - C23 (``dout1``), C34 (port 0)
   * - 4
     - MX
     - 2,501.60
     - 2,899.10
     - C34 (``dout1``), north strip (port 0)

This gives C12 and C34 of 120.0 um, C23 of 623.7 um (1,360.4 to 1,984.1
um, its centre 1.51 um below the mid-line), a south strip of 445.4 um and a
north strip of 448.4 um across the column. The column spans x = 1,349.18
to 2,798.74 um, with SRAM column L from 1,499.18 um and column R from
2,098.96 um. SRAM
``n`` of ``u_template_store`` goes to column L for n = 0 to 3 and to column
R for n = 4 to 7, in row ``n mod 4 + 1``.

The 256 ``dout1`` capture flops are placed by ``capture_flops.tcl`` in the
first rows of the channel facing each SRAM, dealt to the rows in pin order
so that each stays within 40 um of its pin, clear of the taps, and before
the scan chains are ordered. Read data is valid half a cycle after the
falling edge, and these flops then drive the broadcast for a full cycle.
They are fixed through global placement and released before repair and
legalization. After legalization they lie 5 to 15 um from their SRAM's
edge and at most 45 um from their pins (run top_11).

Each capture flop drives only the two partitions on its own side of the
die's mid-line. ``capture_copies.tcl`` gives it a copy, named with the
suffix ``_far``, that drives the other two, and global placement puts the
copy between its SRAM pin and those pin groups. The broadcast then crosses
the mid-height band once in ``dout1`` wires inside C23 instead of once per
strip on each of its 256 bits. The 256 copies take the 512 partition pins
across the mid-line (run top_11). The copies' data paths kept over 5 ns of
setup slack after global routing (run top_08).

An SRAM output may drive 27.56 fF. In run top_14 the repair's buffers on
the ``dout0`` nets were legalized up to 240 um from the pins, and 115 of
those outputs carried up to 65 fF. ``sram_buffers.tcl`` therefore gives
every ``dout0`` output a ``buf_2`` in the nearest row within 40 um of the
pin, with room for a ``buf_8``, since repair sized some of them up to
``buf_6``. The buffers stay fixed to the end, because released ones were
moved up to 140 um along the packed capture rows. The ``dout1`` outputs
keep their capture flops alone: with buffers beside the ``dout1`` pins of
SRAMs 1 and 5 as well, the global route kept 869 overflow beside SRAM row
2, where the ranker sits (run top_16), and 324 without them (trial g).
No SRAM output was over its limit at the global route of trial g.

5 Keep-outs
===========

The keep-outs below hold the top's logic away from the macros and out of
the mid-height band, where the broadcast needs the tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Area
     - Kind
     - Reason
   * - 5 um around every macro
     - row cut
     - pin access along the SRAM and partition edges, no short rows
   * - Partition channels (x 0 to 1,349.18 and 2,798.74 to 4,147.92)
     - hard, rows removed
     - wires between pin groups and the west pins only
   * - West end of the west channel, the first 100 um (run top_31 on)
     - rows kept
     - the pin buffers of the ring and reset inputs, so that the
       ``ring_clk`` pin drives a short wire (it drove 2 mm with a slew of
       1.8 ns in run top_27)
   * - Mid-height band across the column (y 1,553.76 to 1,793.76)
     - soft
     - buffers only, no logic clusters at the pin groups
   * - C12 and C34 under each SRAM column, beyond 16 um from the
       ``dout1`` edge and 13.6 um from the ``dout0`` edge
     - hard, rows removed
     - only the capture flops sit between the SRAMs of a column
   * - C12 and C34 within 13.6 um of the ``dout0`` edge of SRAM rows 2
       and 3
     - soft
     - the ``dout0`` buffers only

C23 has no hard blockage, so that the top's logic gathers beside the pin
groups. Confined to the strips, the ranker spread along the east strip past
SRAM row 2, and its own nets made half of the vertical crossings there (run
top_10). In run top_11 the mirror filter and the ranker sit mostly in C23,
and 10 logic cells lie in the soft band.

A cell in C12 or C34 can reach the strips only around an SRAM, so these
channels keep just the rows of capture flops next to each ``dout1`` edge.
Rows shorter than 14 um are removed, since they could not hold a tap. The
placer's congestion mode is off (``GPL_ROUTABILITY_DRIVEN = 0``). With the
macros covering most of the core, its model read three quarters of all
tiles as overflowed and diverged. Congestion is judged at global route.

6 Pins
======

Each signal port is placed by ``pins.tcl`` on its edge, on layers that the
partitions leave free. The groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Edge
     - Ports
     - Layer
     - Position
   * - South
     - ``hit0_*``, ``hit1_*``
     - met2
     - under the west strip, station 0 next to the partition edge
   * - South
     - ``hit2_*``, ``hit3_*``
     - met2
     - under the east strip, station 3 next to the partition edge
   * - South
     - ``bc0``
     - met2
     - under the spine
   * - South
     - ``clk``
     - met5
     - x = 5.1 um, at the south-west corner
   * - West
     - ``ring_*``, ``rst_n``
     - met3
     - in the channel between stations 0 and 1, every second track
   * - North
     - ``scan_in``, ``scan_out`` of stations 0 and 1
     - met2
     - over the west strip
   * - North
     - ``scan_in``, ``scan_out`` of stations 2 and 3
     - met2
     - over the east strip
   * - North
     - ``test_mode``, ``scan_en``, top chains
     - met2
     - over the spine
   * - East
     - ``seg_valid[1:0]``, ``seg_data[159:0]``
     - met5
     - spread from the south corner to 300 um below the partition channel,
       on the met5 tracks free of supply straps

The clock and segment pins sit over a partition, which blocks met1 to met4,
so they use met5. The chip's clock buffer is expected beside the clock pin.
The segment pins lie between y = 11.9 and 1,344.7 um (run top_11), below
the south-east partition's own pin group, whose fan-in takes the
horizontal tracks at the strip edge. With the pins within 40 um below the
partition channel, the segment nets stepped vertically over the partition,
which leaves them no vertical layer (run top_10).

Each segment port buffer is moved after global placement to the east end
of a row that lies wholly inside its pin's gcell row (6.9 um rows counted
from the die origin), clear of the taps and of the other port buffers in
that row, and fixed there. Its net is kept from repair, so that its met5
run leaves straight east. A row across a gcell edge left one vertical step
per net, and the global router put that step at the pin, over the
partition. Left movable, 79 of the 162 buffers were legalized across a
gcell edge, up to 7.1 um from their pins (run top_11). Every port buffer
is a buf_12, because each drives about 1,350 um of met5 and repair cannot
resize a fixed cell: the buf_2 that repair had left on some of them slewed
2.09 ns at ss_100C_1v60 (run top_12).

The highest segment pins still leave some nets outside their pin's gcell
row. The global route's 215 overflow and the detailed route's last 123
markers lie on those nets over the south-east partition, between
y = 1,140 and 1,390 um (run top_13).

Port and repair buffers that global placement puts over a partition are
legalized into the strips, up to about 900 um away. Detailed placement may
therefore move a cell 1,100 um across and 400 um up or down.

7 Routing capacity
==================

The broadcast (256 ``tpl_row`` nets and 6 control nets) fans out from the
capture flops to all four pin groups, and the segment buses of the west
partitions cross the column to the ranker. Two cuts bound the routing: the
mid-height cut (y = 1,673.48 um), which vertical wires cross in the column,
and the column cut through the middle of each SRAM column, which
horizontal wires can cross only on met3 between the SRAMs and on met5 over
them. No SRAM comes within 125 um of the mid-height line, so the whole
width of the column is one passage across it.

Usable tracks are the layer tracks in the open passages, less those within
one pitch of a supply strap, at 80%. A net crosses a cut when it has pins
on both sides of the band that the cut runs through. For the mid-height
cut this band is 250 um high (the soft band of section 5 and 5 um on each
side), and for a column cut it is the SRAM column. Clock and supply nets
are not counted. The check allows crossing nets up to 80% of the usable
tracks. The counts below are from the placed top of run top_11, and the
share is the crossing nets over the usable tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Cut
     - Layers and passages
     - Usable tracks
     - Nets crossing
     - Share
   * - Mid-height
     - met2, met4 across the column
     - 3,460
     - 754
     - 22%
   * - Column L (x = 1,739 um)
     - met3 in the channels and strips, met5
     - 2,147
     - 240
     - 11%
   * - Column R (x = 2,339 um)
     - met3 in the channels and strips, met5
     - 2,592
     - 168
     - 6%

The capture copies of section 4 leave each broadcast bit one crossing of
the mid-height band, and the open C23 gives that crossing the whole
column instead of the strips and the spine alone (806 nets against 1,168
tracks in run top_08). Trial G of run top_10, with the present partition,
column and C23 but the segment pins still beside the partition channel,
ended its global route with 583 overflow, 456 of it on met4. In trial H2,
36 gcells over SRAM rows 2 and 3 and 301 over the partitions were over
capacity, and the rest lay in the segment nets' vertical steps over the
south-east partition (design review C2). The segment pins and port buffers
of section 6 are placed to remove those steps. These figures are from
global routing only.

8 Power grid
============

The partitions have met1 rails and met4 straps, and their supply pins are
those met4 straps. The top adds the layers listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Extent
   * - met1
     - 0.48
     - 2.72
     - rails in every row of the strips and channels
   * - met4
     - 1.60
     - 27.14
     - strips, spine and channels, cut at the macros
   * - met5
     - 3.20
     - 61.20
     - whole die, VDD and VSS 30.6 um apart, ends on the west and east
       edges

The met5 straps cross the partitions (met4 pins) and the SRAMs (met4
``vccd1`` and ``vssd1`` stripes at their east and west edges) and join
them in macro grids with vias only. The strap offset is chosen on the met5
track grid as far as possible from every macro edge (3.74 um in run
top_11), because a strap that ends on a macro edge gets no via to the met4
beside it. Where a channel is left without a strap of one net, pdngen adds
one.

The top is fed only at the ends of its met5 straps, where the chip's core
ring meets them. Each net has 55 straps across the die and 110 pins at
their ends (5 um long, on the west and east edges, run top_11). A strap fed
from both ends with a uniform load drops I R / 8 at its middle. The
estimate below puts about 490 mW in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Power (mW)
     - Basis
   * - Eight SRAMs
     - 64
     - 8 mW each, as the specification sets
   * - Four partitions
     - 400
     - 100 mW each for about 86,000 cells at 80.16 MHz (estimate)
   * - Top logic
     - 25
     - estimate
   * - Total
     - 489
     - 272 mA at 1.8 V

With 55 straps per net, each carries 4.9 mA over 36.9 ohm (4,148 um of
met5 at 0.0285 ohm per square and 3.2 um width), so the drop at mid-die is
about 23 mV, 1.3% of 1.8 V, against the 2% given to the top. The
partitions' own drop below their met4 pins counts against their 1%. The
estimate rests on the partition power, which is not yet measured, and
sign-off's IR analysis from the strap ends replaces it.

9 Clock H-tree plan
===================

The main clock reaches the four partition clock pins through a
symmetrical H, built by ``flow/spc_top/htree.tcl`` before the tree builder
runs. The partition clock pins lie at (1,349.18, 826.54) um and its mirror
images, so all four are 724.78 um from the die centre (2,073.96, 1,673.48)
in x and 846.94 um in y. The south trunk runs at half the height of the
lowest SRAM row, and each tap buffer sits 8 um from its pin, in the strip.
The segments below follow from these rules on the present floorplan. They
are listed from the clock pin, with Manhattan lengths.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 16 16

   * - Segment
     - Route
     - Layer
     - Length (um)
     - Buffers
   * - Entry
     - clock pin over the south-west partition to the west strip
     - met5
     - 1,574
     - 1
   * - Trunk, south
     - east along the south strip (y = 222.7 um) to the spine
     - met5
     - 717
     - 1
   * - Trunk, spine
     - up the spine to the die centre in C23
     - met4
     - 1,451
     - 2
   * - H, horizontal
     - centre west and east along C23 to each strip
     - met5
     - 717 each
     - 1 each
   * - H, vertical
     - up and down each strip beside the partition edge
     - met4
     - 847 each
     - 1 each (tap)

Trunk and H use ``clkbuf_16``, one every 1,100 um at most, and the taps
``clkbuf_8``. The entry leg crosses the partition, which has no row for a
buffer, and is driven by the chip's clock buffer beside the pin. On the
smaller die of run top_04, at ss_100C_1v60, the pin and the five stages to
a tap took 0.45, 0.59, 0.58, 0.73, 0.73 and 0.43 ns, 3.50 ns in all. The
present die adds a spine buffer and longer legs. Every arm from the
centre has the same wire and the same buffers, so the tap arrivals differ
only by placement and local variation, within the 100 ps that the
specification sets. The legs run on met4 and met5 only: the global route
takes every H-tree leg, from the clk pin on, with a clock layer range of
met4 to met5, while the clock nets below the H are routed as signal nets
for that step. ``make top-check`` reads the routed database and fails
where a leg to a tap has more than 10 um of wire a pin below met4
(``check_htree_layers.tcl``). It fails on run top_17, where 6 of the 11
legs held up to 1,449 um on lower layers, and on a copy with 200 um of
met2 added. In run top_19, the first with the layer range, the detailed
route still left two legs with 60 um on met3 each, where the spine and the
west half pass blockages on met4, so the check fails there too.

A fifth branch leaves the centre for the top's own flops, clock gates and
SRAMs. It ends in a ``buf_16`` root, below which the tree builder builds an
ordinary tree, and ``htree.tcl`` can put ``clkdlybuf4s50_2`` delay cells
(about 0.95 ns each at ss_100C_1v60) ahead of the root. The branch must
bring the top's flops to the mean arrival of the partitions' flops, which
follow a tap by the partition's own insertion (1.61 to 2.51 ns at
ss_100C_1v60 in the current abstract). The top's gated tree already adds
that much below the root, so no delay cell is used at present. The root is
a plain buffer because the tree builder skips a net that a clock buffer
already drives (CTS-0105). The tree builder keeps its tree clear of the
macros and gives it no double-width rule. ``ring_clk`` gets an ordinary
tree.

The arrivals below are measured from extracted parasitics on the routed
pair of runs station_18 and top_19 by ``make own-checks``, at each corner.
The taps meet their target. The top's own flops and the partitions' flops
do not, and neither does the insertion delay (section 9.1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks (earliest / mean / latest, ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Partition clock pins (taps)
     - 4.25 to 4.27
     - 2.34 to 2.36
     - 1.53 to 1.55
   * - Partition flops, after their tap
     - 0.48 / 3.58 / 4.52
     - 0.12 / 1.97 / 2.48
     - 0.05 / 1.30 / 1.62
   * - Top flops
     - 4.36 / 6.64 / 7.68
     - 2.28 / 3.62 / 4.20
     - 1.47 / 2.37 / 2.75
   * - SRAM clock pins
     - 4.85 to 5.72
     - 2.66 to 3.15
     - 1.76 to 2.07
   * - Insertion, latest flop
     - 8.78
     - 4.83
     - 3.15

9.1 Clock budget
----------------

The specification allows 6.0 ns from the clk pin to any flop or SRAM and
0.8 ns of skew across every main-clock flop of both levels, at
ss_100C_1v60. The budget below splits the insertion delay between the H,
the partition's own tree and the top's branch, with 0.6 ns of margin. The
measured column is from extracted parasitics on runs station_16 and
top_17 (``make own-checks``, which prints these pieces at every corner).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Piece, ss_100C_1v60
     - Budget (ns)
     - Measured (ns)
   * - clk pin to the taps
     - at most 2.6, taps within 0.1
     - 4.07 to 4.13
   * - Partition, tap to its flops (earliest, mean, latest)
     - 2.2, 2.5, 2.8
     - 0.61, 3.68, 4.40
   * - Top's flops, clock gates and SRAM clock pins
     - the partitions' mean flop arrival (5.1) within 0.3
     - flops 4.28 to 7.30 (mean 6.31), SRAM pins 4.73 to 5.43
   * - Insertion, latest flop
     - at most 5.4
     - 8.50
   * - Skew across both levels' flops
     - at most 0.8
     - 4.23

The H must lose about a third of its delay. At ss_100C_1v60 each
``clkbuf_16`` stage with its leg took 0.41 to 0.66 ns in run top_17, seven
stages from the pin to a tap. Fewer, longer legs are limited by slew, not
by delay: on the placed top of run top_19 with calibrated global-route
parasitics, the H as built (legs of at most 1,100 um) reached the taps at
4.38 to 4.47 ns with 0.23 to 0.56 ns of slew at the buffer outputs, and
one buffer for each leg of up to 2,600 um (trial h1) reached them at 3.40
to 3.66 ns, but with 0.65 to 0.91 ns of slew and 250 ps between the
halves. The stages therefore stay at about 1,100 um of leg, and the 50%
outline, which shortens the trunk and the arms by about a quarter, takes
one or two of them out. The partition's own tree must come down by about
1.6 ns at its latest flop and spread no more than 0.6 ns. The tree
builder's clustering moves it little: on the placed partition of run
station_16, clusters of 30 sinks within 120 um moved the mean flop
arrival at ss_100C_1v60 from 4.08 to 3.96 ns, and clusters of 40 within
200 um with buffers every 150 um made it 4.56 ns (trials cts A to C). The
depth is set by the levels below each clock gate and the delay buffers
that balance the ungated registers against them, so the partition's
smaller outline at 50% and fewer levels below its gates are the levers. The top's branch then takes delay cells
ahead of its root until its flops meet the partitions' mean. The budget
is not yet met: the partition and the H are rebuilt on the 50% outline.

10 Floorplan check
==================

``scripts/check_floorplan_top.tcl`` reads a placed database and fails on
any rule below. ``make top-check`` runs it on ``3_place.odb``, and
``make top-check-fails`` runs it on a copy with a partition unmirrored and
a segment pin moved to the north edge, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Rule
   * - Macros
     - 4 partitions and 8 SRAMs, none outside the die or overlapping
       another
   * - Outline
     - column of 1,449.56 um within 0.5 um, aspect ratio 1.15 to 1.25,
       partition channel at most 40 um
   * - Orientation
     - stations 0 to 3 in N, FS, S and FN at their corners and fixed, SRAM
       rows R0, R0, MX, MX
   * - SRAM grid
     - top edges 0.8 to 1.5 um above a multiple of 6.9 um, C23 of 620 um
       (at most one grid step more) centred within one step, C12 and C34 of
       at least 120 um, a west strip of 150 um, a spine of 120 um and an
       east strip of 220 um
   * - Keep-outs
     - hard blockage over both partition channels, a soft blockage, no
       cell on a macro or in a hard blockage, at most 20 logic cells (other
       than buffers, inverters, delay cells, tie cells and flops) in the
       240 um mid-height band across the column
   * - Capture flops
     - 256 flops on the ``dout1`` nets, each within 60 um of its pin, the
       copies for the far partitions (section 4) aside
   * - Utilization
     - cell area at most 65% of the row area in each strip and the spine
   * - Cuts
     - crossing nets at most 80% of the usable tracks (section 7)
   * - Pins
     - all 363 signal ports on their edges (section 6), ``clk`` within
       20 um of the south-west corner
   * - Layers
     - ports up to met5, partition pins and obstructions up to met4,
       ``MAX_ROUTING_LAYER = met5``
   * - Supply
     - VDD and VSS pins only on met5 at the west and east edges, every
       macro supply pin connected
