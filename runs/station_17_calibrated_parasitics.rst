=============================================================
spc_station run 17: calibrated parasitics, clock wires, diodes
=============================================================

1 Cause
=======

Run station_16 met setup within 0.053 ns at the repair after global
routing and missed it by 0.865 ns at sign-off. The same paths read against
the global-route estimate and against sign-off's extraction differ in the
wire capacitance only. Over the nets of station_16 above 20 fF, the ratio
of extracted to estimated capacitance was:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner (extraction rules)
     - Median
     - 10th percentile
     - 90th percentile
   * - ss_100C_1v60 (maximum)
     - 1.22
     - 1.02
     - 1.37
   * - tt_025C_1v80 (nominal)
     - 1.10
     - 0.92
     - 1.22
   * - ff_n40C_1v95 (minimum)
     - 0.97
     - 0.82
     - 1.08

The resistance agreed (median ratio 1.00). Two paths read with the
platform's values and with capacitance scaled by these ratios, on the
database after global routing, against sign-off on the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path (ss_100C_1v60)
     - Platform
     - Calibrated
     - Sign-off
   * - ``u_builder/stage_4_best[2]`` to ``stage_5_active[1]``
     - -0.028
     - -0.927
     - -0.865
   * - ``u_winner/select_2[4]`` to ``pair[12]``
     - +0.137
     - -0.859
     - -0.844

Two further faults of run station_16 had causes of their own:

- 2,489 clock pins slewed over 150 ps at tt_025C_1v80 already after the
  tree (estimate after placement). Each sat behind a leaf ``clkbuf_16`` of
  a gated clock whose 8 to 17 registers are spread over several hundred
  micrometres (up to 333 fF on one leaf). Sink clustering settings and a
  clock-path transition limit left the tree unchanged.
- The diode repair after global routing counted each net's driver
  diffusion: ``check_antennas`` there allowed ``net21521`` a met3 side-area
  ratio of 2,778, while the detailed route joined the gate to its driver
  only above met3, where the limit is 400 and the net read 2,091. 282 nets
  broke the rule after the detailed route.

2 Change
========

Commit 997dcd2:

- ``layer_rc.tcl`` sets each corner's layer capacitance to the platform's
  value times the median above (slow 1.22, typical 1.10, fast 0.95),
  from timing-driven global placement on. The medians of the ratio then
  read 0.99 at ss_100C_1v60 and 1.02 at ff_n40C_1v95 on the same nets.
  The repairs of slew and load keep a margin of 10%.
- ``post_cts.tcl`` buffers clock wires over 300 um where
  ``CLOCK_MAX_WIRE_LENGTH`` is set (the partition only). On the placed
  station_16 this left 166 pins over 150 ps in the estimate (269 at
  150 um).
- The partition repairs diodes once after its detailed route and routes
  again.

Run station_17 took station_16's synthesized netlist and floorplan from
global placement on, in a tree and build of its own.

3 Result
========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run station_16
     - Run station_17
   * - Setup after the global-route repair (flow's estimate)
     - -0.053 ns (platform)
     - -0.318 ns (calibrated)
   * - Global route overflow
     - 0
     - 0
   * - Diodes at global route, nets left over
     - 9,349, 8
     - 9,176, 9
   * - Detailed route, iterations to no marker
     - 14 (53 min)
     - 19, then 16 after 397 more diodes (1 h 30 min)
   * - Wire length
     - 6.67 m
     - 6.91 m
   * - Setup WNS, ss_100C_1v60 (sign-off)
     - -0.865 ns, 928 endpoints, TNS -188.9 ns
     - -1.311 ns, 249 endpoints, TNS -99.3 ns
   * - Slew / capacitance pins over, ss_100C_1v60
     - 907 / 121
     - 117 / 12 (22 slew pins at tt_025C_1v80)
   * - Antenna nets
     - 282
     - 44
   * - Clock slew, tt_025C_1v80
     - 492 ps, 2,568 pins
     - 228 ps, 305 pins
   * - Port skew, ``clk``, ss_100C_1v60
     - 0.446 ns, 2 of 390
     - 0.601 ns, 70 of 390

The detailed route counted::

  first route   102,925  71,899  69,607  20,494  6,703  3,424  1,785  1,098  797  418
                    169     117      81      50     49     49      5      5    5    0
  after diodes   33,405  11,139   9,658   4,629  2,801  1,571  1,010    607  499  422
                    190      76      41      25     25     25      0

The calibration took the setup misses from 928 to 249 endpoints and
halved the total, and the repairs of load and slew now hold at sign-off
(117 slew pins against 907). The worst path got worse for two reasons
that the path report shows. The clock wire repair also buffered the
clock trunk and its branches (``wire28697``, ``max_length28708`` and four
more in the path), unevenly, so that ``g_slot[6].u_slot/bin_valid[11]``
is clocked 0.44 ns after the entry it feeds, and the port registers
spread to 0.601 ns. And ``place28175``, a ``buf_2`` whose net reaches a
scan input 315 um away, drives 299 fF at 2.27 ns: the second route and
its diodes loaded nets that the repair after global routing had sized.
The worst capacitance is another such scan hop, a ``buf_2`` driving a
flop 430 um away with 16 diodes (348.4 fF), and the worst slew pins are
those diodes.

4 Sign-off
==========

``signoff run signoff/spc_station.toml`` gave SIGNOFF OPEN with 24 checks
passing, as run station_16. Routing, DRC and LVS are clean, hold is met
(+0.019 ns at ff_n40C_1v95), the static drop is 0.015%, and the open
checks are antenna (44 nets, worst ``near[308]`` on met3 at 541 against
400), slack, clocks and electrical, with the figures in the table above.
The cell area grew from 715,838 to 776,625 um2 with the repairs and
diodes.

5 Next
======

The clock wire repair has to stay on leaf nets, below the balanced tree
(done in run station_18), and the nets that the diode repair after
detailed routing loads need a repair of their own before the second
route (not done). The flow keeps all three changes: without them the partition
misses on four times the endpoints and on six times the antenna nets.

6 Trial v33: starting utilization
=================================

The same netlist and flow were taken to global route at 33% starting
utilization (outline 1,117.34 x 1,515.04 um) with three threads. The
route kept 7,679 overflow (met1 579, met2 2,653, met3 1,967, met4 2,480),
with a demand of 1.00 million of the 1.19 million met1 to met4 tracks.
A trial at 40% was stopped before its global route. The layouts stay at
25% (design review C9).
