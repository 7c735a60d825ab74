====================================================
spc_station run 20: bit-serial candidate search
====================================================

1 Change
========

The first attempt at the wire of run station_19 (design review F1) kept
the 780 pair bits in the hit buffer, moved the layer count of every entry
into the buffer, and let the builder find the anchor cell, the best rank
of each upper layer and the earliest crossing one bit at a time, with one
OR over the 40 entries and one broadcast back for each bit. The bits from
the buffer to the builder fell from 2,560 to 840 and the synthesized
partition from 45,692 to 41,618 cells (502,628 to 461,428 um2). The
testbench, coverage (99.25% of lines, 98.34% of branches) and the top's
testbench passed. The netlist was placed and globally routed at its own
50% outline, 813.74 x 1,262.08 um, as in run station_19 (branch
arch-builder, commit 0c5a5e6).

2 Result
========

::

    [INFO GRT-0096] Final congestion report:
    met1            187243        198596          106.06%            17 /  3 / 21797
    met2            234635        315789          134.59%             2 / 14 / 84474
    met3            163503        163924          100.26%            12 /  3 / 15610
    met4            111858        131015          117.13%             3 / 12 / 24545
    Total           697239        809324          116.08%            34 / 32 / 146426

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at the 50% outline
     - Run station_19 (frozen)
     - Run station_20
   * - Global-route demand / resource
     - 808,025 / 761,026
     - 809,324 / 697,239
   * - Overflow
     - 88,722
     - 146,426
   * - Wire after placement, hit buffer + builder
     - 2.10 m
     - 1.95 m
   * - Wire after placement, whole partition
     - 3.68 m
     - 3.71 m
   * - Setup after the placement repair, ss_100C_1v60
     - -0.104 ns
     - -4.994 ns (1,310 endpoints)

The builder's own wire fell from 1.21 to 0.52 m, but the buffer's rose
from 0.90 to 1.43 m: the layer count reads the pair bits of every entry in
both directions, so the matrix that had fed the builder now feeds the
buffer's own logic, and each bit of a search crosses the whole buffer and
back, about 2.5 to 3 ns a bit at ss_100C_1v60. The demand did not fall and
the smaller netlist got a smaller outline, so the overflow grew.

3 Follow-up
===========

The change was not taken. The review of its text (design review V1, V3,
V8) also showed three rules that it did not state. A second attempt drops
the pair matrix for summaries kept by each entry.
