=======================================================
spc_top run 04: global routing across the SRAM columns
=======================================================

The placed and clock-built top of run 03 was routed globally with the
flow's layer adjustments (0.60, 0.45, 0.20, 0.15 and 0.15 on met1 to met5)
to judge the floorplan. It does not route. After one round of congestion
repair the router reported::

  [INFO GRT-0096] Final congestion report:
  met1            221971        106342           47.91%             9 /  2 / 44334
  met2            274245        144663           52.75%             2 / 14 / 53809
  met3            302623        106062           35.05%             9 /  2 / 25021
  met4            198717         79811           40.16%             1 /  7 / 23991
  met5             40157          9899           24.65%             2 /  1 / 1234
  Total          1037713        446777           43.05%            23 / 26 / 148389

Five rounds on an earlier placement ran 26 minutes and ended higher, at
186,012. The congested cells lie in the central column between 500 and
1,500 um from the south edge, most of all at the east strip and SRAM column
R just below the mid-height band, and over the east partitions. The router
had taken wires straight across SRAM rows between cells in the channels
C12, C23 and C34 and cells in the strips, and from the output registers to
segment pins spread over the whole east edge. The root wires of the top's
own clock tree, built with double width and spacing, each counted as 200
tracks where they crossed an SRAM.

Three changes followed and one was tried and dropped. The table below gives
the router's total overflow after one round of repair for each.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Placement
     - Overflow
     - Kept
   * - Run 03 (clock tree with double-width rule)
     - 148,389
     - no
   * - Channels between SRAMs blocked beyond the capture rows, segment pins
       on the south half of the east edge (no clock tree yet)
     - 132,098
     - yes
   * - As above with the clock tree, kept off the macros and without the
       double-width rule
     - 141,592
     - yes (final)
   * - Mirror filter and ranker held in the south strip by a region (no
       clock tree)
     - 494,861
     - no
   * - East strip of 300 um, die 3,221.24 um wide (no clock tree)
     - 98,358
     - no, outline

The final placement holds 15,220 cells of 167,552 um2 besides the taps. It
meets setup at ss_100C_1v60 in mode func with 0.95 ns to spare at
placement (ideal clocks) and 0.56 ns after the clock tree, and hold after
the tree by 0.03 ns with 344 hold buffers (placement parasitics).

The region moved 6,557 cells away from the segment buses, which then ran
the length of the strips, and the legalizer could not place the tree's
buffers inside it (DPL-0036), so it was removed.

The floorplan check flags the fault at placement: 1,106 nets cross the
mid-height cut against 857 usable tracks in the two strips and the spine,
and about 600 of them reach the east strip, whose 150 um give about 380.
The broadcast to both pin groups beside each strip (256 nets), the north
partitions' hit links and segment buses, and the mirror filter and ranker
meet there. A 300 um east strip cut the overflow by a quarter against the
same placement flow (132,098) and brought the mid-height cut to 83% of its
tracks, but broke the 1.2 aspect ratio (1.259) and still left 98,358. In
every variant most of the reported overflow lies in cells of no capacity
over the SRAM columns and the east partitions, so the router is forcing
wires across macros rather than finding room around them. The top is not
routable with this floorplan, and the cause is not yet fully found.
Detailed routing and the DRC count were not reached, and the overflow map
comes from a report that the router cuts at 20,000 cells.
