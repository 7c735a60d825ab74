=============================================================
spc_top run 16: SRAM output buffers, select clock, station_15
=============================================================

1 Change
========

Run top_14 signed off with 204 SRAM outputs over their 27.56 fF limit (up
to 70 fF) and missed setup by 0.585 ns from the gated mirror-filter
registers into the ranker's ungated select registers. Run top_16 is the
first top built on the views of a partition with the present RTL (run
station_15), and it carries four changes:

- ``sram_buffers.tcl`` gives every SRAM output that has a load other than
  its capture flop a ``buf_2`` in the nearest channel row within 40 um of
  its pin, with room left for a ``buf_8``, fixed to the end. A band of
  13.6 um at the ``dout0`` edge of SRAM rows 2 and 3, which face the
  blocked parts of C12 and C34, is opened under a soft blockage for them.
- ``post_cts.tcl`` puts a ``clkdlybuf4s50_2`` ahead of the select
  registers on each leaf net that clocks them, before the repair after
  the tree. In run top_14 they were clocked at 4.57 ns against 6.58 ns
  for the mirror-filter registers that feed them (ss_100C_1v60), and the
  paths out of them kept 3.9 ns.
- The crossing counter drops a close at an early realignment (design
  review C11), so ``bc0`` reaches ``win_close`` through a gate. The
  H-tree script now finds the registers behind ``bc0`` through logic, and
  ``win_close`` joins the port-register root.
- A segment port buffer that timing-driven placement left as a
  ``clkbuf_8`` is swapped to ``buf_12`` like a ``buf``, where the script
  stopped before.

2 Trials
========

The buffer placement was judged at global route on the views of run
station_09, each trial in a build of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - Buffers
     - Result at global route
   * - a
     - placed beside the pins, released after global placement
     - legalization moved them up to 140 um along the packed capture
       rows, and no row lay near the ``dout0`` pins of SRAM rows 2 and
       3; 181 SRAM outputs over the limit, 242 overflow
   * - b
     - fixed and dont-touch
     - the repair stopped (RSZ-3006), unable to buffer ahead of a
       dont-touch load
   * - c
     - fixed, room for a ``buf_2``
     - repair sized 121 of them to ``buf_4``, and legalization failed on
       32 overlaps (DPL-0033)
   * - d
     - fixed, room for a ``buf_16``
     - the taps leave no such gap in the capture rows, so the ``dout1``
       buffers of SRAM 0 went 111 um away into the new band; 3 outputs
       over the limit, 168 overflow, one capture flop 65.7 um from its
       pin (floorplan check fails)
   * - e
     - fixed, room for a ``buf_8``, rows within 40 um of the pin
     - no output over the limit, floorplan check passes, select paths
       +0.30 ns; 731 overflow, on met4 beside SRAM row 2 where the
       ranker sits

3 Run
=====

Run top_16 was built at commit bd8bba7 on the views of run station_15, in
a tree and build of its own. The H-tree script found six ungated port
registers, ``win_close`` among them, and 33 select registers went behind
seven clock delay cells. The repair after the tree left +0.208 ns of
setup and the repair after global routing +0.103 ns of setup and
+0.150 ns of hold. The global route kept 869 overflow (657 on met4, 198
on met2), most of it vertical at y = 1,270 to 1,360 um between x = 1,400
and 2,800 um, beside the top edge of SRAM row 2 where the ranker gathers,
and the rest over the south-east partition at the segment nets, as in
run top_14 (212).

The detailed route counted::

  iterations 0 to 12   34,500  19,064  17,924  7,520  4,256  3,004  2,383  2,113  1,705  1,469  1,162  976  835

against 32,965 to 364 over the same iterations in run top_14. After
iteration 10, 788 of its 1,162 markers lay at y = 1,200 to 1,400 um and
x = 1,800 to 2,600 um, the area of the overflow, on met1 to met4 shorts
of the ranker's, the broadcast's and the segment nets. Its later
iterations took about 20 minutes each, and it was stopped in iteration 13
so that the partition of run station_16 could be routed in the session.
It has no sign-off.

The overflow beside SRAM row 2 rose with the ``dout1`` buffers placed in
the rows next to the capture flops of SRAMs 1 and 5, which face C23
where the ranker sits. Trial d, whose ``dout1`` buffers could not fit
there, kept 168.

4 Trial g
=========

Trial g repeated run top_16 to global route with buffers at the ``dout0``
outputs only, on the same partition views. The global route kept 324
overflow (243 on met4, 72 on met2) against 869, the repair after it left
+0.044 ns of setup and +0.128 ns of hold, and no SRAM output was over its
limit with the global-route parasitics. The flow now buffers the ``dout0``
outputs only.

5 Run top_17 to Global Route
============================

Run top_17 took the flow of commit 51af788 (``dout0`` buffers only) on the
views of run station_16 to global route. The H-tree script found six
ungated port registers, the select registers went behind five clock delay
cells, and 256 ``dout0`` outputs were buffered. The global route kept 304
overflow (227 on met4, 69 on met2), and its repair left +0.167 ns of
setup and +0.127 ns of hold. It was not taken further in the session,
so it has no detailed route and no sign-off.
