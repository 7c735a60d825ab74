==============================================================
spc_station run 15: present RTL routed without a222oi_1
==============================================================

1 Cause
=======

Run station_14 took the present RTL to detailed routing and was stopped
after 14 iterations with 767 markers. Of the 1,399 markers after its
tenth iteration, 1,095 lay on ``a222oi_1`` cells and 1,250 in the
south-west corner of the partition, where the hit buffer's window
registers meet the candidate builder's select logic. That corner held
544 ``a222oi_1`` cells and 750 diodes in 300 x 300 um, at a placement
density of only 22 to 48%. Its global-route guides asked for about 40%
more met1 and met2 tracks than the die's mean. The ``a222oi_1`` cell has
seven pins on li1 in eight sites, which leaves the router few met1 access
points once its neighbours' pins and the passing wires are counted.

2 Trials
========

Three changes were taken from the clock-tree or placement database of run
station_14 to global route, with the settings of the committed flow
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - t1, corner tracks reserved
     - t2, a222oi_1 padded
     - t3, a222oi_1 not used
   * - Change
     - met1 and met2 at 0.45 and met3 at 0.30 over x 0 to 470, y 0 to
       800 um
     - one free site either side of each ``a222oi_1``, from detailed
       placement on
     - ``a222oi_1`` in ``DONT_USE_CELLS``, from synthesis on
   * - Global route overflow
     - 43,520 (met2 17,594)
     - 0
     - 0
   * - Setup after the global-route repair (ns)
     - not reached
     - -0.076
     - -0.058
   * - Diodes, nets left over the ratio
     - not reached
     - 10,595, 7
     - 9,946, 6
   * - Detailed route, markers after iteration 0
     - not run
     - 114,683
     - 102,721

The corner needs its tracks, so t1 was stopped after its global route.
The diode repair in t2 placed diodes beside the padded cells, and the
placement check after it failed until the padding was taken off for the
repair. Its first detailed-route iteration matched run station_14
(115,620) and it was stopped after it, in favour of t3.

3 Result
========

Without ``a222oi_1`` the synthesized netlist has 46,603 cells and
509,693 um2 (46,349 and 504,842 um2 in run station_14). The global route
used these tracks, with no overflow::

  Layer   Resource  Demand  Usage (%)  Overflow
  met1    477419    296090  62.02%     0
  met2    510846    371755  72.77%     0
  met3    358105    174534  48.74%     0
  met4    243236    130636  53.71%     0

The detailed route with ten threads ended with no marker after 22
iterations in 1 hour 6 minutes. Its last markers, 64 over three
iterations, sat in one spot of 20 x 15 um at x = 153 um, y = 207 um on
``a221oi_1`` and ``o221ai_1`` cells, and cleared from iteration 16 on.

==========  ==================  ==================  ==================
Iteration   Run station_09      Run station_14      Run station_15
==========  ==================  ==================  ==================
0           120,475             115,620             102,721
3           29,817              30,521              19,270
7           3,514               4,594               977
10          1,025               1,399               218
13          307                 767 (stopped)       64
21          (ended with 5)                          0
==========  ==================  ==================  ==================

The detailed route was first started with eight threads beside trial t2
and ended by mistake after three iterations, when t2 was stopped. The run
above is its repeat with ten threads, the flow's setting, and its first
iterations gave the same counts as with eight.

4 Sign-off
==========

``signoff run`` on the final database judged every check (SIGNOFF FAIL
only because the pending rows for routing, DRC and LVS no longer had
anything to hold, and they were removed). Against run station_09 it
found:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run station_09
     - Run station_15
   * - routing (router markers, shorts)
     - 5, 2
     - 0, 0
   * - drc (KLayout deck)
     - 3 m1.2
     - clean
   * - lvs
     - 2 shorts
     - clean
   * - antenna
     - 303 nets
     - 315 nets, worst 507.62 against 400
   * - slack, setup at ss_100C_1v60
     - -1.644 ns, 1,311 endpoints
     - -1.182 ns, 1,510 of 14,604 endpoints
   * - slack, hold at ff_n40C_1v95
     - +0.018 ns
     - +0.032 ns
   * - clocks
     - port skew 0.379 ns, slew 333 ps
     - port skew met, slew 360 ps on 2,588 pins
   * - electrical, ss_100C_1v60
     - 1,266 slew, 71 capacitance pins
     - 1,967 slew, 119 capacitance pins
   * - mutants, partition draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The worst setup path runs from ``u_template_port/group_slope[14]``
through 12.5 ns of logic into a bin entry of slot 0. The repair after
global routing had read -0.058 ns. On this path a ``nand2_1`` drives
67 fF at 1.08 ns of slew and an ``and2_1`` 52 fF at 1.03 ns, and the
worst slew pin of the partition is an ``o21ai_0`` of slot 0 that drives
14 loads at 13.74 ns. The repairs before the detailed route therefore
leave weak drivers that the extracted wiring exposes, and the antenna
count shows that the 30% margin of the diode repair is not enough on
the bin-group nets.

5 Slew Finding
==============

On the placed database of this run, ``report_check_types`` lists 774 pins
over their slew or capacitance limit at ss_100C_1v60 on 100 driver pins,
but ``repair_design`` finds 2 and never visits 81 of those drivers. They
drive constant nets. The template port's ``group_member`` bits 4, 8, 9,
12, 13 and 14 are always 0, because a member is set only at or after its
group's leader, so synthesis ties them low at the template port's
outputs. Each slot is synthesized as a module of its own and keeps the
logic behind them, whose outputs are then constant. Timing does not
propagate through a constant, so the repair skips those nets, while the
electrical check counts their slews: the ``o21ai_0`` at 13.74 ns drives
250 fF on such a net.

The slot now masks those bits as constants. On the placed database of a
trial with that change (run station_16 to placement), 10 pins on 6
drivers are over their limits.
