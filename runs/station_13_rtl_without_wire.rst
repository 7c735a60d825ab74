=========================================================
spc_station run 13: setup paths shortened without wire
=========================================================

1 Change
========

Run station_11 shortened the failing setup paths with register copies and
raised the routing demand by 42%. This change keeps to the rule of design
review C10, no copies for groups of loads and no logic between input pins
and registers, and leaves latency at 38 cycles:

- the hit buffer registers its window flags by layer (one 120-bit
  register, loaded every cycle and read only at a close, since the cycle
  before a close has no close);
- the builder picks its anchor in stage 4, where the offset is zero, and
  keeps the best rank of each layer as a 3-bit number;
- stage 5 searches the crossing bits 3 to 1 in one step, and stage 6 takes
  the last bit with both fine-time outcomes formed side by side;
- the hit buffer compares cells by their upper four bits (equal, one above
  or one below) and a three-bit difference, and the flush test clears the
  duplicate flag only, outside the 40 entry compares.

The new cell-distance rule was compared with the old one for every pair of
cells 0 to 95. The testbench passed (16 of 16 at the partition, 16 of 16
in the top, latency 38), with 99.3% of lines and 98.4% of branches
covered and 29 of 30 mutants caught (17 of 20 on control), as before. The
synthesized netlist has 46,349 cells against 46,464 and 103 more flops.

A first version also searched stage 2's three anchor groups side by side
and registered the slots' votes in rank order. It raised the placed wire
length by 6.4% and was cut back to the change above.

2 Result
========

The run took the new netlist from synthesis to global route with the
outline and settings of run station_09. The baseline was run again in the
same tree and repeated run station_09 exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - station_09
     - station_13
   * - Half-perimeter wire length after global placement (m)
     - 5.17
     - 5.05
   * - Setup after placement repair (ns, endpoints)
     - -0.494 (594)
     - -0.103 (1)
   * - Setup after the clock tree and repair (ns)
     - -0.490 (130)
     - -0.052 (2)
   * - Global route demand, gcell tracks
     - 953,189 (59.9%)
     - 944,326 (59.4%)
   * - Global route overflow
     - 0
     - 0
   * - Setup after the global-route repair (ns)
     - -0.738 (40)
     - -0.116 (13)

The worst endpoint after the global-route repair is
``u_builder/stage_2_active[24]``, on a path that the change left alone.
The winner's bin select into ``pair`` and the template slope broadcast to
the slots were not changed, and the hit buffer's entries into stage 1 gain
about 1.5 ns of logic. The run was not routed, so its routed slack is not
known.
