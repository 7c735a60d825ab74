=====================================================
spc_top run 05: placement on the final partition
=====================================================

The top was placed with the RTL of commit d5695fc and the abstract of the
partition's run 04, written from a clock tree built on a copy of that
placement (``make top-station-abstract``), one corner per session. The die
follows the partition outline of 983.48 x 1,349.12 um and is
3,286.52 x 2,738.24 um (1.200:1). ``make top-timing`` read the placed top at
ss_100C_1v60 in mode ``func`` with ideal clocks::

  setup WNS     1.069 ns
  setup TNS       0.0 ns
  hold WNS      0.497 ns (ideal clocks)
  setup violations 0 endpoints

The worst path runs from an SRAM's falling-edge read on port 0 to the
read-back register, with half a cycle left for it::

  6.238  6.238   clock clk (fall edge)
  0.382  6.619 v u_template_store/u_sram_3/u_macro/dout0[11]
  0.119 10.359 v u_template_store/read_word[11]$_DFF_PN0_/D

The placed top has 38,803 cells of 185,130 um2 beside the partitions and
SRAMs. ``make top-check`` passed 28 rules and failed one, the same as in
run 04::

  FAIL  mid_height_cut  1085 nets cross, 857 usable met2 and met4 tracks in 3 passages

The clock tree and global route of run 04 were not repeated on this
placement, so insertion delay, skew and overflow stand at run 04's figures.
Both the crossing count and the overflow are listed as finding C2 of the
design review.
