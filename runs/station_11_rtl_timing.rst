=====================================================
spc_station run 11: setup paths shortened in RTL
=====================================================

1 Change
========

Run station_09 missed setup by 1.644 ns on 1,311 endpoints after
detailed routing. The failing paths ran from the hit buffer's entries into
the candidate builder's first stage, through the builder's crossing
search, the winner's bin select and the template broadcast into the
slots. An RTL change took logic and fan-out off each of them without
changing latency (38 cycles):

- the hit buffer registers its window flags by layer a cycle before each
  close, in two copies for the builder, and the proximity of each hit a
  cycle before its write;
- the builder's stages were rebalanced, with copies of the anchor cell and
  rank picks, and the crossing search takes two bits a step;
- the winner's bin select is copied per bin pair, and each slot registers
  its own copy of the template row's slope and group fields;
- the hit input takes the successor test and the window base from the
  ``win_*`` pins as the close is registered.

The testbench passed (16 of 16, latency 38), with coverage of 99.3% of
lines and 98.5% of branches and 29 of 30 mutants caught (18 of 20 on
control). The netlist grew from 46,464 to 47,306 cells and 793 flops, and
its cell area with scan flops from 549,661 to 582,634 um2.

2 Result
========

The run took the new netlist from synthesis with the outline that 25%
gives it beside a 1,659.56 um column (1,328.94 x 1,778.88 um). Setup
improved as intended, but the wiring grew by more than the timing gained.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - station_09
     - station_11
   * - Setup after placement, before / after repair (ns)
     - -4.515 / -0.494 (594)
     - -2.967 / -0.043 (1)
   * - Setup after the clock tree and repair (ns)
     - -0.490 (130)
     - -0.877 (117)
   * - Half-perimeter wire length after placement (m)
     - 5.17
     - 6.37
   * - Global route demand, gcell tracks
     - 953,189 (59.9%)
     - 1,353,580 (80.5%)
   * - Global route overflow after 30 iterations
     - 0
     - 36,532
   * - Global route wire length (m)
     - 8.31
     - 12.56

The overflow by layer::

  met1            504598        393147           77.91%             4 /  2 / 1145
  met2            540770        493719           91.30%             1 / 10 / 23274
  met3            379298        265931           70.11%             4 /  2 / 1773
  met4            257280        200783           78.04%             1 /  6 / 10340
  Total          1681946       1353580           80.48%            10 / 20 / 36532

By the module that drives each net, the placed half-perimeter wire length
grew as listed below. The repair buffers' nets grew most, among them the
new ones between the winner's select copies and the slots.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Driver
     - station_09 (m)
     - station_11 (m)
   * - repair and port buffers
     - 1.53
     - 2.36
   * - ``u_builder``
     - 1.46
     - 1.46
   * - ``u_hit_buffer``
     - 0.79
     - 0.88
   * - ``u_winner``
     - 0.34
     - 0.60
   * - ``u_template_port``
     - 0.08
     - 0.17

After the clock tree the worst path came from an input pin into the hit
input (``win_bx[5]`` to ``write_ready``, -0.73 ns): the successor test now
sits between the pin and a register, behind the 6 ns input budget and a
1.85 ns hold buffer that the flow put on the pin for the gated window
base registers.

3 Decision
==========

The change was withdrawn and the run stopped after global routing. The
RTL, the partition outline and the column return to those of run
station_09, whose routed partition the top keeps. A timing change to the
partition must leave its wire length where it is: copies that each
serve a group of loads, and logic moved onto input pins, are not taken
again without a global route that shows the demand.

4 Open
======

- The setup miss of run station_09 (-1.644 ns) stands.
- The withdrawn netlist was also taken to global routing at 20% starting
  utilization (1,521.68 x 1,939.36 um, density 0.30): no overflow, with
  60.7% of the tracks used and 10.79 m of wire, and setup after the repair
  at global routing -0.291 ns on 114 endpoints against -0.738 ns on 40
  for run station_09. It was not routed in detail, and the die at that
  outline would be about 4,703 x 3,919 um.
