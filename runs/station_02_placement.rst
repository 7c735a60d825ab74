===============================================
spc_station run 02: placement at 12.475 ns
===============================================

1 Runs
======

The partition was taken through floorplan, scan swap, stitching, global and
detailed placement by ``make station-place``, and timed by
``make station-timing`` in mode ``func`` at ss_100C_1v60 with scan flops,
clock gates, 5% derates and 0.37 ns of set-up uncertainty, with ideal
clocks. Seven runs decided something. The run table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 14 9 9 8 8 10

   * - Run
     - RTL, synthesis, outline
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - first RTL, area script, 875.84 x 1,259.36
     - detailed placement
     - -11.23
     - not kept
     - not kept
     - not run
     - not routed
     - 640,313
   * - P2
     - RTL between P1 and 3f75357, area script, 875.84 x 1,259.36
     - detailed placement, trial global route
     - -9.52
     - -1,659.8
     - +0.318
     - 309,092
     - not routed
     - 687,164
   * - P3
     - 3f75357, area script, 931.04 x 1,305.60
     - detailed placement, trial global route
     - -10.90
     - -1,614.3
     - +0.321
     - 340,059
     - not routed
     - 689,499
   * - P3b
     - 3f75357, stock script, 931.04 x 1,305.60
     - detailed placement
     - -18.11
     - -7,976.5
     - +0.328
     - not run
     - not routed
     - 685,817
   * - P4
     - 63df1f0, area script, 983.48 x 1,349.12
     - detailed placement
     - -0.630
     - -22.0
     - +0.328
     - not run
     - not routed
     - 712,103
   * - P5
     - as P4, with setup repair after detailed placement
     - placement with repair, trial global route
     - -0.052
     - -0.2
     - +0.334
     - 416,010
     - not routed
     - 712,261
   * - P6
     - 4ebe432, area script, 983.48 x 1,349.12, with setup repair
     - placement with repair
     - -0.051
     - -0.2
     - +0.327
     - not run
     - not routed
     - 708,000

Hold is read with ideal clocks and means little before the tree. Area is
every placed cell, taps included. In P3 it is 58% of the core, against 52%
right after the scan swap, because timing repair during global placement
sized up and buffered the failing paths.

P1 to P3 missed the target of -0.62 ns by about 10 ns, for logic depth in
the candidate builder and the hit buffer. Commit 63df1f0 pipelined the
builder, and P4 came within 10 ps of the target. P5 adds the flow's setup
repair after detailed placement and ends at -0.052 ns. P6 is the same flow
on the RTL of 4ebe432, which fixed the builder's function. It starts at
50.1% in the outline of 63df1f0, and its seven failing endpoints all lie
inside ``u_builder``, from ``held_layer`` to ``candidate`` through 39 cells.
The partition does not route in any run, which lies in the RTL's size.

2 Worst Paths
=============

``make station-timing`` groups the failing endpoints by the units at the two
ends of their worst path. The groups of P3 are listed below. Depth counts
the cells on the worst path, buffers included.

=================  ================  =========  ========  =====
Start unit         End unit          Endpoints  Slack     Depth
=================  ================  =========  ========  =====
``u_hit_input``    ``u_builder``     44         -10.90    54
``u_builder``      ``u_builder``     121        -7.58     72
``u_hit_buffer``   ``u_builder``     42         -6.09     42
``u_hit_input``    station counters  6          -1.93     44
``u_hit_input``    ``u_hit_buffer``  644        -1.06     35
``u_hit_buffer``   ``u_hit_input``   1          -0.05     39
=================  ================  =========  ========  =====

The worst paths of each group run as follows.

- ``u_hit_input/window_tag[1]`` to ``u_builder/stage_1_active[7]``: the
  window tag is compared with every buffer entry's tag in ``u_hit_buffer``
  (a ``maj3`` carry chain), and the result feeds the layer count per anchor
  in the builder's stage 1 within the same cycle. It arrives at 22.7 ns,
  against 11.8 ns required. The entry-in-window flags need their own
  register in the hit buffer, and the builder's stage 1 needs another cut
  between the layer count and the best count.
- ``u_builder/stage_2_tag[5]`` to ``u_builder/candidate[10]``: 72 cells in
  one stage, the pick of the hit nearest the anchor in each layer. This
  stage needs at least two cycles.
- ``u_hit_buffer/g_entry[15].fields[15]`` to ``u_builder/stage_2_active[11]``:
  42 cells from the stored hits into the builder's stage 2.
- ``u_hit_input/window_bx[11]`` to ``g_counter[5].step[5]`` and to
  ``u_hit_buffer/superseded[12]``: the window crossing number is decoded
  against all 40 entries and the counters in the cycle it is registered.

The first lines of the worst path show where the time goes::

  1.131  1.131 ^ u_hit_input/window_tag[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
  0.900  3.298 v u_hit_buffer/_09430_/X (sky130_fd_sc_hd__maj3_1)
  0.430  5.858 ^ u_builder/_23428_/Y (sky130_fd_sc_hd__inv_1)
  1.189  9.226 ^ u_builder/_25600_/Y (sky130_fd_sc_hd__a2111oi_0)
  0.124 22.708 ^ u_builder/stage_1_active[7]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
       -10.902   slack (VIOLATED)

Placement is not the cause. A quarter of the cells on these paths are
buffers from timing repair, and the rest is logic depth. Commit 63df1f0
registered the in-window flags and spread the builder over six stages. The
groups of P4 and P5 are listed below.

================  ================  =========  ===========  ===========  =====
Start unit        End unit          Endpoints  Slack in P4  Slack in P5  Depth
================  ================  =========  ===========  ===========  =====
``u_hit_input``   ``u_hit_buffer``  40         -0.630       -0.052       30
``u_builder``     ``u_builder``     14         -0.617       -0.045       35
``hit_valid``     ``u_hit_input``   1          -0.248       +0.081       10
================  ================  =========  ===========  ===========  =====

The first group is the decode of ``window_bx`` into ``superseded`` of each
buffer entry, the second the pick of ``candidate`` from ``held_crossing``.
Both are within reach of sizing. Their endpoint counts are those of P4, and
P5 leaves three of each. The repair of P5 found 55 failing endpoints and
mended them with 25 larger cells and four buffers in 12 s::

  [INFO RSZ-0094] Found 55 endpoints with setup violations.
  [INFO RSZ-0040] Inserted 4 buffers.
  [INFO RSZ-0051] Resized 25 instances: 25 up, 0 up match, 0 down, 0 VT

Detailed placement after the repair moved some of those cells and gave back
52 ps.

3 Congestion
============

The placed partitions of P2, P3 and P5 were routed globally outside the
flow, with the flow's layer adjustments, to see whether they can route at
all. P3 gave::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            116633        186319          159.75%            60 /  6 / 80565
  met2            189164        328580          173.70%            12 / 137 / 170396
  met3            193698        211881          109.39%            40 /  5 / 54596
  met4            132728        127495           96.06%             4 / 27 / 34502
  Total           632223        854275          135.12%            116 / 175 / 340059
  [INFO GRT-0018] Total wirelength: 8362227 um

The overflow is spread over the whole core, with no tile of 186 x 261 um
under 1,600. The wires need 8.4 m in 1.2 mm2, which is 83% of every track
on met1 to met4 before any adjustment. P5 is no better, with 9.1 m of wire
in 1.3 mm2, again 83% of every track, and a total overflow of 416,010. No
placement setting recovers that. The wire length has to come down with the
cell count, or the partition has to grow to about 35% utilization.

4 Flow Changes
==============

These runs, and the trials of the flow on the real ring node before them,
changed the flow in six places.

- The floorplan's own timing repair ran for minutes without progress on the
  unplaced netlist, whose nets with thousands of loads read -92 ns through
  wire-load estimates. ``flow/station.mk`` gives that step a margin of
  -100 ns, which ends it in 15 s. Placement repairs with real wires.
- Port buffers and repair buffers had no supply connections until the stock
  flow's final report, which the CI check found at global placement.
  ``connect_supplies.tcl`` runs ``global_connect`` after global and detailed
  placement, after the setup repair, before global routing and after the
  tree.
- The RTL samples ``rst_n`` and ``ring_rst_n`` in synchronizers at the far
  end of each handshake, and these endpoints were unconstrained. Both pins
  now have an input delay of 0.0 ns besides their maximum delay.
- P3b against P3 settles the ABC script. The stock script gives 41% fewer
  logic cells but 7.2 ns more WNS and five times the TNS, so the flow keeps
  the area script.
- The outline takes the die's ratio of 1.2 into account, which makes the
  partition wider than the plan's 500 x 945 um.
- The stock placement repairs slew and load only, and leaves setup to the
  tree. P4 showed paths that sizing mends, so ``make station-place`` ends
  with the flow's optional setup repair, and its database becomes
  ``3_place.odb`` (P5).

Two runs of the flow in one build folder at the same time once broke a
global placement, whose log the other run moved away. The flow now holds a
lock on the build folder for each stage.

5 Checks
========

On the P5 and P6 databases, ``flow_checks.tcl`` passed in modes ``flow``, ``func``
and ``shift``. ``check_floorplan.tcl`` found the four chains complete (1,774
to 1,776 flops), lockup latches wherever a chain enters or leaves the ring
clock tree (four in P5, two in P6), the eight synchronizers stitched whole, every pin
on the east edge with ``clk`` at its middle, and the routing layers and
supply pins on met4. It failed P2, whose RTL had grown to 55% starting
utilization in the outline of P1, and the first CI run on 63df1f0 at 54.5%
in the outline of 3f75357, and passed P3 and P5 at 49.9% and P6 at 50.1%. Fed
``MAX_ROUTING_LAYER=met5`` from ``tests/cases/check_floorplan_bad.env``, it
failed P3 as it should. With the port budgets of the budgets document in its
configuration, ``signoff run --early`` passed lock, sdc, constrained,
exceptions and taps on the P2 and P5 databases.

``make station-ci`` ran through global placement in 17 minutes, and took
41 s for its checks on P6, whose stages were up to date.

Not run: clock tree, detailed routing, DRC, hold with a built tree, the
fast corner and sign-off timing. The global routes of section 3 were trials
and are not part of the flow.

The placed partition of P5 is shown in ``spc_station_place.png`` (cells in
blue, met4 supply straps in yellow, pins in red on the east edge).
