==============================================================
spc_station run 16: slot without constant group-member logic
==============================================================

1 Change
========

Run station_15 signed off with 1,967 slew and 119 capacitance pins over
their limits at ss_100C_1v60. Most of them sit on constant nets: the
template port's ``group_member`` bits 4, 8, 9, 12, 13 and 14 are always
0, because a member is set only at or after its group's leader, and each
slot, synthesized as a module of its own, kept the logic behind them.
The repair skips constant nets. The slot now masks those bits as
constants (commit eaa4b6d), and run station_16 takes that RTL from
synthesis to sign-off with the flow of run station_15, in a tree and
build of its own at the same commit, whose stage digests were then
written for the repository's build.

2 Result
========

The change removes logic only. The flow's figures against run
station_15:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run station_15
     - Run station_16
   * - Synthesized cells, area (um2)
     - 46,603, 509,693
     - 45,692, 502,628
   * - Pins over their slew or capacitance limit after placement
     - 774
     - 10
   * - Global route overflow
     - 0
     - 0
   * - Setup after the global-route repair (ns)
     - -0.058
     - -0.053
   * - Diodes, nets left over the ratio at global route
     - 9,946, 6
     - 9,349, 8
   * - Detailed route, iterations to no marker, time (ten threads)
     - 22, 1 h 6 min
     - 14, 53 min
   * - Wire length (m)
     - 6.94
     - 6.67

The detailed route counted::

  iterations 0 to 13   95,676  66,339  63,002  16,356  4,815  2,046  1,062  543  353  175  24  9  9  0

3 Sign-off
==========

``signoff run`` judged every check: SIGNOFF OPEN, 24 checks pass, with
antenna, slack, clocks and electrical open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run station_15
     - Run station_16
   * - routing, drc, lvs
     - clean
     - clean
   * - slack, setup at ss_100C_1v60
     - -1.182 ns, 1,510 endpoints, TNS -488 ns
     - -0.865 ns, 928 endpoints, TNS -188.9 ns
   * - slack, hold at ff_n40C_1v95
     - +0.032 ns
     - +0.020 ns
   * - electrical, ss_100C_1v60
     - 1,967 slew, 119 capacitance pins, worst 13.74 ns
     - 907 slew, 121 capacitance pins, worst 2.30 ns
   * - electrical, tt_025C_1v80 and ff_n40C_1v95
     - 619 and 294 slew pins
     - none
   * - antenna
     - 315 nets
     - 282 nets
   * - clocks
     - port skew met, slew 360 ps
     - port skew 0.446 ns against 0.3 ns (2 of 390 port registers),
       slew 492 ps
   * - mutants, partition draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The worst setup path now runs inside the candidate builder, from
``stage_4_best[2]`` into ``stage_5_active[1]``. Two port registers of the
builder, ``held_crossing[114]`` the earliest, are clocked 0.446 ns before
the mean of the port registers, where run station_15 met the limit of
0.3 ns, and the worst clock slew rose from 360 to 492 ps on the bin
clocks; the tree differs between the runs only through placement.
