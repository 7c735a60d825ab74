=================================================
spc_top run 12: first detailed route to the end
=================================================

1 Run
=====

The top was taken from synthesis with the flow's settings of trial w4
(channel of 39.44 um, segment port buffers fixed in their pins' gcell
rows, two sites of padding in global placement) and the partition views
of run station_09. Six threads ran every stage up to global routing, ten
the detailed route. Global routing left 208 overflow, 193 of them on met4
over the south-east partition, and the flow's repair after it left setup
at -0.101 ns and hold at -0.005 ns (ss_100C_1v60). The stages repeated the
trial's figures exactly.

2 Detailed Route
================

The detailed route ran its 20 iterations in 58 minutes and ended with 153
markers. The markers fell as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Iterations
     - 0 to 3
     - 4 to 7
     - 8 to 11
     - 12 to 19
   * - Markers
     - 33,702, 18,261, 16,959, 6,405
     - 3,658, 2,407, 1,613, 1,144
     - 976, 826, 438, 327
     - 275, 249, 191, 184, 174, 308, 189, 153

The last 153 markers lie in two places. Most are shorts and spacing on
met4 and met5 between the segment nets ``seg_data[134]`` to
``seg_data[159]`` and the partition's met4 obstructions and supply pins,
within 250 um of the east edge at y = 1,140 to 1,390 um. These are the
nets of the highest segment pins, and the global route's overflow lies at
the same place: the gcell rows there have no vertical capacity over the
partition, and nets routed in another row than their pin step over it on
met4. The rest are met2 and met3 shorts of a capture clock net and one
signal net against the pins of SRAM 5, at y = 1,348 to 1,354 um.

3 Sign-off
==========

``signoff run`` judged every check of the top in both modes (three jobs,
65 minutes). The table below compares the failing items with run top_08,
the last top to be signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - top_08
     - top_12
   * - Router markers (sign-off's checker)
     - 27,237
     - 162 (met4 shorts 84, met5 shorts 25, met5 spacing 21 and others), 36 shorts in the trace
   * - KLayout DRC markers
     - 45,659
     - 37 (met5 spacing 28, 2 of the 4 m1.2 in the partition)
   * - LVS shorts
     - 105
     - 9
   * - Antenna, nets over the ratio
     - 2,088
     - 1,871
   * - Setup, ss_100C_1v60 (ns)
     - -3.709
     - -0.759 (47 endpoints, ``u_mirror_filter`` into ``u_ranker/select``)
   * - Hold, worst corner (ns)
     - -0.657
     - -0.095 at tt_025C_1v80 (28 endpoints, scan inputs of ``u_ranker``)
   * - Recovery, mode shift (ns)
     - not read
     - -0.297 (277 endpoints, ``rst_n`` to the capture flops)
   * - Port skew, ss_100C_1v60 (ns)
     - 2.04
     - 1.845 (``u_bx_counter/bc0_sample`` clocked early)
   * - Clock slew, tt_025C_1v80 (ps)
     - 4,049
     - 392 (capture clocks of SRAM 4)
   * - Slew pins over the limit, ss_100C_1v60
     - 2,512
     - 887 (worst 2.09 ns on the segment port buffers)

Bench, coverage, mutants, gate-level simulation, equivalence, RTL match,
structure, crossings, placement, grid, power (226 mW), IR drop, parasitics,
corners, SDC, constraints and exceptions passed. ``levels`` stays open
because the partition has no passing sign-off run. ``record`` failed
because the figures moved from those of run top_08 (setup, hold, cell area,
wire length and endpoints). ``macros`` failed because the top is built with
run-time copies of the SRAM and partition views without their met4
obstructions, which the floorplan draws as obstructions of the block. The
configuration now names those copies, and a run of that check alone passed
on this layout.

The segment port buffers drive about 1,350 um of met5 each. Placement's
repair had left a buf_2 on some of them, and a fixed cell is not resized,
so they slew 2.09 ns with 278 fF at ss_100C_1v60. The SRAM outputs drive
up to 70 fF against their view's 27.56 fF limit at tt_025C_1v80 and
ff_n40C_1v95.

4 Findings
==========

- The floorplan of runs top_11 and w4 routes to the end in under an hour.
  The remaining markers follow from where the highest segment pins lie,
  not from the column.
- Hold repaired to +0.03 ns at the fast corner reads -0.07 ns at
  ff_n40C_1v95 and -0.095 ns at tt_025C_1v80 after extraction, and setup
  loses 0.66 ns between global route and sign-off. The repairs need wider
  margins at the top.
- The port buffers need sizing by the flow itself, since they are fixed
  before repair.
- Diode repair on the routed top found 2,004 violations and could not
  legalize 13 of its diodes in the full rows of the SRAM column
  (DPL-0036). Layer jumpers at global route halved the estimated
  violations (2,631 to 1,390) but left a global route that the detailed
  router refused ("Global routing failed"). The top's antenna violations
  stay open.

The routed layout with the router's last markers (white) is in
``top_12_routing.png``, drawn by the flow's final report.
