==================================================================
spc_top run 03: the partition abstract and the scripted clock tree
==================================================================

The partition flow placed ``spc_station`` at 875.84 x 1,259.36 um (about
86,000 cells), so the top grew to 3,071.24 x 2,558.72 um with the same
scripts. The abstract was first taken from the partition's placement. Its
clock pin then carried the whole unbuffered clock net, and the top's tap
buffer could not drive it::

  capacitance : 4.0417;
     4.103    5.481 ^ htree_arm0_1/X (sky130_fd_sc_hd__clkbuf_8)

``make top-station-abstract`` now builds the partition's own clock tree on a
copy of its placement, without timing repair, and writes the abstract from
there. The clock pin is then 0.0158 pF, and the views carry the partition's
insertion of 1.61 to 2.51 ns at ss_100C_1v60 (0.60 to 0.96 ns at
ff_n40C_1v95).

The first tree used 700 um between buffers and four delay cells ahead of
the fifth branch. Each delay cell took 0.83 to 1.09 ns instead of the
0.45 ns assumed, so the top's flops were clocked up to 9.8 ns after the pin.
Port budgets count from their mean arrival, and the hit inputs failed by
2.91 ns. With 1,100 um between buffers and no delay cell, the results below
were read on the placed and clock-built top (placement parasitics, mode
func).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First tree
     - Final tree
   * - Tree buffers (H and fifth branch root)
     - 15
     - 10
   * - Tap arrival, ss_100C_1v60 (ns)
     - 3.70 at all four
     - 3.50 at all four
   * - Top registers, ss_100C_1v60 (ns)
     - up to 9.8
     - up to 6.10
   * - Setup WNS / TNS, ss, func (ns)
     - -3.15 / -27.0
     - +0.915 / 0
   * - Hold WNS, both corners, func (ns)
     - -0.006
     - +0.029
   * - Hold buffers after the tree
     - 1,367
     - 153

The four taps arrive within 1 ps of each other in this estimate, well
inside the 100 ps that the specification allows. The partitions' flops
follow at 5.11 to 6.01 ns, at the 6.0 ns insertion limit because of the
partition's own 0.90 ns spread. Two faults remain and are open:

* The top's own flops spread over more than 2 ns (3.95 to 6.49 ns in the
  final run). The tree builder gives each net behind a clock gate a tree of
  its own, and the gated trees sit about two levels deeper than the
  ungated one. The worst top flop is over the 6.0 ns insertion limit and
  the spread is far over the 0.8 ns skew limit.
* The tree builder puts the SRAM clock pins and the clock gates on a
  separate tree for macros, so the SRAMs are clocked about 1.5 ns before
  their capture flops (3.5 to 4.0 ns against 5.2 ns). Timing passes with
  that skew, but the plan balances them.

The flow's own report, which leaves ``scan_en`` and ``test_mode`` free with
a 6.0 ns input delay at the 12.475 ns period, shows a setup WNS of -3.82 ns.
Those paths end at the scan enable of the partitions, whose views need
3.3 ns of setup there. They do not exist in either sign-off mode (scan_en is
constant in func and shifts at 40 ns), so they were not repaired.

Parasitics were estimated from placement only. Nothing here was extracted,
and the hold figure is the flow's, not sign-off's.
