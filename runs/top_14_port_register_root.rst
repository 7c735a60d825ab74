======================================================
spc_top run 14: port-register root, diode trials
======================================================

1 Change
========

Run top_13 signed off with the top's ungated registers clocked about
1.9 ns before the mean of the port registers at ss_100C_1v60 (port skew
1.892 ns against 0.5 ns at ``u_bx_counter/bc0_sample``), 1,845 nets over
the antenna ratio and 123 router markers on the segment nets of the
highest pins. Run top_14 changes one thing: the H-tree script finds the
top's ungated port registers, the flops that ``bc0`` and ``scan_in`` reach
through buffers and those that drive the segment, ready and scan outputs
through buffers, and hangs them on a root of their own behind two
``clkdlybuf4s50_2`` stages. It found four: ``u_ranker/seg_valid[1:0]``,
``u_bx_counter/win_bx[6]`` and ``u_bx_counter/bc0_sample``. At clock-tree
time (placement parasitics, ss_100C_1v60) ``bc0_sample`` moved from
5.01 ns to 6.78 ns, against a mean of 6.95 ns over the top's flops.

The partition views are those of run station_09, since the partition of
run station_14 was not routed. The run was made in a separate tree and
build at commit 9bf3164 with the committed flow.

2 Trials
========

Three trials ran before it, each judged at global route or early in the
detailed route, on the same partition views.

- Trial x1 put the segment pins on the lowest free met5 tracks, below the
  south-east partition's pin group (its lowest pin at y = 810 um; 156
  free tracks there for 162 pins, so 6 pins stay beside the group). The
  markers of run top_13 lie at x = 3,802 to 4,142 um and y = 1,388 to
  1,416 um, met4 shorts with the partition's supply straps and
  obstructions just above the highest segment pins (up to y = 1,344 um),
  so those nets jog south over the partition. With the pins below the
  group the global route left 1,302 overflow (964 on met4) against 215,
  since all 162 nets then pass the group in the strip. The pins stay
  spread as before.
- Trial x2 gave the tree builder ``-balance_levels`` to bring the top's
  ungated flops level with the gated ones. This build of the tree builder
  reports the option obsolete (CTS-0132), and every clock arrival stayed
  the same.
- Trial x3 combined the port-register root with a diode repair. Inside the
  global-route stage, the route of the first round's 13,487 diodes had not
  ended after ten minutes, in the session that had just run the
  congestion iterations. On the saved database, in a session of its own
  and one iteration a call, four rounds took two minutes and took the
  violations from 2,607 to 315, 145, 82 and 87 nets with 18,820 diodes,
  the placement legal and the global route kept. The global route itself
  left 212 overflow, and its repair +0.058 ns of setup and +0.150 ns of
  hold. The detailed route (five threads) then counted::

    iterations 0 to 7   79,135  49,324  45,374  23,840  16,807  13,344  11,694  10,581

  against 33,511 to 976 over the same iterations in run top_13. After
  iteration 5, 12,499 of its 13,344 markers were on met1 and met2 (9,422
  of them shorts), and 12,843 lay at x = 2,000 to 3,000 um and
  y = 1,000 to 2,000 um, where the ranker gathers. It was stopped there, and the diode
  repair was left out of the flow again.

3 Route
=======

The run repeated trial x3 up to its global route exactly (212 overflow,
174 on met4; setup +0.058 ns and hold +0.150 ns after the repair), and
then routed without diodes. The detailed route ran 20 iterations with
twelve threads in 70 minutes and ended with 175 markers::

  iterations 0 to 4    32,965  18,076  17,173   6,145   3,168
  iterations 5 to 9     2,211   1,515   1,178     918     710
  iterations 10 to 14     506     364     302     246     211
  iterations 15 to 19     175     159     343     188     175

The segment nets of the highest pins over the south-east partition hold
91 of them, as in run top_13. Of the rest, 53 name one net,
``item_data[248]``, which runs along the west edge of SRAM 5 at
x = 2,346 um and touches the macro's inner met2 there, and 31 name SRAM 5
itself.

4 Sign-off
==========

The table compares the items that fail with run top_13.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - top_13
     - top_14
   * - Router markers (sign-off's checker) / shorts in the trace
     - 134 / 30
     - 181 / 44
   * - KLayout DRC markers
     - 26 and the partition's 3
     - 28 (m5.2 25 at the highest segment nets, m1.2, m2.2 and m3.2 beside
       SRAM 5) and the partition's 3 m1.2
   * - LVS shorts
     - 7
     - 14, and 16 wires touching SRAM 5's inner met2
   * - Antenna, nets over the ratio
     - 1,845
     - 1,836
   * - Setup, ss_100C_1v60 (ns)
     - -0.385 (19 endpoints)
     - -0.585 (32 endpoints, ``u_mirror_filter`` into ``u_ranker/select``)
   * - Output setup, ss_100C_1v60 (ns)
     - -0.140 at ``hit3_ready``
     - -0.038 at ``hit3_ready``
   * - Port skew of ``clk``, every corner and mode
     - 1.892 ns at ss_100C_1v60 against 0.5 ns
     - met
   * - Clock slew, tt_025C_1v80 (ps)
     - 767 (409 pins)
     - 453 (417 pins, capture clocks of SRAM 0)
   * - Slew / capacitance pins, ss_100C_1v60
     - 796 / 197
     - 799 / 205

The port-register root closed the port skew at every corner in both
modes. Setup lost 0.2 ns on the same paths from the mirror filter into
the ranker's select, which the repair after global routing had met with
+0.058 ns, and the route added markers at SRAM 5. Hold is met at every
corner (+0.058 ns at ff_n40C_1v95). Bench, coverage, mutants, gate-level
simulation, equivalence, RTL match, structure, crossings, placement,
macros, grid, power, IR drop, parasitics, corners, SDC, constraints and
exceptions passed, 21 checks in all (SIGNOFF OPEN). The power figure,
113 mW, is half that of run top_13 (227 mW); the cause was not looked
into. The run was made with ``--record``, so ``runs/signoff.csv`` holds
its figures. The routed layout is in ``runs/top_14_routing.png``, drawn by
the flow's final report with the router's markers in white.

5 Own Checks
============

``make own-checks`` and ``make checks`` ran on this layout and the
partition of run station_09. The clock figures at ss_100C_1v60 are
insertion 8.543 ns (8.589 ns in run top_13), skew 4.156 ns (4.020 ns) and
tap spread 243 ps (166 ps). Flat hold is met but for -0.001 ns at the
output ``seg_data[154]`` (ff_n40C_1v95), against -0.143 ns at
``seg_valid[1]`` in run top_13, whose register now clocks later; flat
setup is -1.644 ns inside the partition, -0.585 ns inside the top and
-0.241 ns from ``rst_n`` into a partition's ring synchronizer. Hold
buffers are 3.52% of the top's cell area. All 20 top chains and 4
partition chains shift at 40 ns, and no control output is unknown after
reset.
