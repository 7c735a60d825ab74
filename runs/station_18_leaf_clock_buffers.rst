===================================================
spc_station run 18: clock wire buffers on leaf nets
===================================================

1 Change
========

In run station_17 the clock wire repair also buffered the clock trunk and
its branches, unevenly: the port registers spread to 0.601 ns of skew and
the worst setup path (-1.311 ns) was clocked 0.44 ns late at its launch.
``post_cts.tcl`` now takes out, after ``repair_clock_nets``, every new
buffer whose fan-out reaches a clock buffer, inverter or gate, by joining
its loads to its input net (commit d555d3f). On the placed station_17,
with the platform's wire values, the three ways compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the tree (estimate after placement)
     - No wire buffers
     - Every clock wire
     - Leaf nets only
   * - Clock pins over 150 ps, tt_025C_1v80
     - 2,454
     - 202
     - 200
   * - Wire buffers
     - 14
     - 952
     - 893
   * - Flop arrivals, 5th to 95th percentile
     - 1.95 to 2.36 ns
     - 2.15 to 2.87 ns
     - 1.95 to 2.47 ns

Neither a ``dont_touch`` on the nets above the leaves (``repair_clock_nets``
stops with RSZ-3006) nor ``remove_buffers`` on the 60 buffers found there
(it took out every buffer of the design, the clock tree too) served.

Run station_18 took station_17's placement from the clock tree on, with
the flow of commit d555d3f, in a tree and build of its own. In the tree
step 940 wire buffers went in and 99 above the leaves came out again.

2 Result
========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run station_17
     - Run station_18
   * - Setup after the global-route repair (calibrated estimate)
     - -0.318 ns
     - -0.411 ns
   * - Global route overflow
     - 0
     - 0
   * - Diodes at global route, after the first detailed route
     - 9,176, 397
     - 8,840, 403
   * - Detailed route, iterations to no marker
     - 19, then 16 (1 h 30 min)
     - 22, then 15 (1 h 10 min)
   * - Wire length
     - 6.91 m
     - 6.89 m
   * - Setup WNS, ss_100C_1v60 (sign-off)
     - -1.311 ns, 249 endpoints, TNS -99.3 ns
     - -0.119 ns, 2 endpoints, TNS -0.13 ns
   * - Port skew, ``clk``, ss_100C_1v60
     - 0.601 ns, 70 of 390
     - 0.520 ns, 1 of 390
   * - Clock slew, tt_025C_1v80
     - 228 ps, 305 pins
     - 288 ps, 372 pins
   * - Slew / capacitance pins over, ss_100C_1v60
     - 117 / 12
     - 90 / 9
   * - Antenna nets
     - 44
     - 47

The detailed route counted::

  first route   102,022  71,452  67,946  20,347  7,162  3,580  1,968  1,165  882  641
                    220     178     102      38     36     22     22     23   21   21  21  0
  after diodes   31,033  11,213   9,085   4,536  2,707  1,869  1,443  1,049  699  396
                    143      49      11      11      0

With the trunk left as the tree builder balanced it, setup misses on two
endpoints by 0.119 ns, both in the candidate builder
(``u_builder/stage_4_best[0]`` into ``stage_5_active[31]``), against 928
endpoints and 0.865 ns in run station_16. One port register,
``g_slot[3].u_slot/g_bin[3].entry[3]``, stands 0.52 ns after the mean.
The clock slew pins rose a little with the leaf buffers alone, and the
worst load is now ``u_template_port/bin_group[5]`` at 391.6 fF against
365.3 fF.

3 Sign-off
==========

``signoff run signoff/spc_station.toml`` gave SIGNOFF OPEN with 24 checks
passing. Routing, DRC and LVS are clean, hold is met (+0.024 ns at
ff_n40C_1v95), no pin is over its slew or load limit at tt_025C_1v80 or
ff_n40C_1v95, and the static drop is 0.015%. Open are antenna (47 nets,
worst ``u_hit_buffer/net13968`` on met3 at 531 against 400), slack, clocks
and electrical, with the figures above. The cell area is 770,575 um2.

4 Not done
==========

No top is built on the views of this partition, so the own checks across
both levels stand on runs station_16 and top_17. The nets that the diode
repair after the first detailed route loads still get no repair before
the second route.
