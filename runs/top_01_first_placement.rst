===========================================
spc_top run 01: first placement of the top
===========================================

The top was placed for the first time with a stand-in netlist: four
partitions of 500.48 x 946.56 um as black boxes with their pins where the
partition flow puts them, the eight SRAMs and their capture flops, and a
few thousand cells of top logic. It tested the floorplan scripts before
the RTL existed. Three faults stopped it, one after the other.

Global placement diverged in its routability mode. The macros cover 85% of
the core, and the congestion model read almost every tile of the strips as
overflowed, so the inflation loop grew the cells until the step length was
lost::

  [INFO GPL-0042] Number of overflowed tiles: 70549 (74.99%)
  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3761
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The routability mode was turned off (``GPL_ROUTABILITY_DRIVEN = 0``), and
congestion is judged at global route instead.

Detailed placement then failed on 22 port and repair buffers that global
placement had left over the partitions, out of the stock displacement
limit, and on 432 taps in the rows of the partition channels, which lay
under the channels' hard blockages::

  [INFO DPL-0034] Detailed placement failed on the following 22 instances:
  [WARNING DPL-0004] Placed in rows check failed (432).

The legalizer now may move a cell 1,100 um across and 400 um up or down,
and ``tapcell.tcl`` removes the rows under every hard blockage before the
taps are placed.

The table below compares the stages reached.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - First try
     - Routability off
     - Rows cut, wider legalization
   * - Stage reached
     - global placement (GPL-0305)
     - detailed placement (DPL-0033)
     - detailed placement, legal
   * - Cell area (um2)
     - 42,531 before repair
     - 56,885
     - 57,000
   * - Placement violations
     - not reached
     - 22 cells, 432 taps
     - 0

Timing of the stand-in netlist was not read, since its logic has no
meaning. Global routing was not run.
