==========================================================
spc_station run 22: layer summaries and tournament trees
==========================================================

1 Change
========

The second attempt at the wire of run station_19 (design review F1)
removed the pair matrix. Each hit-buffer entry of layer 0 or 1 keeps, for
each layer above it, the latest crossing of a near hit inside the next
window and a mask of the near crossings 16 to 20 ahead, updated when a hit
is written and shifted at each close. The builder picks the anchor and
each upper layer's hit with tournament trees of registered keys, two tree
levels a cycle, and registers the candidate at the same edge as before.
The station and top testbenches passed, and coverage (99.36% of lines,
98.44% of branches); the bench also failed on each of seven errors seeded
into the new logic. Branch arch-builder2, commit 61382ed, placed and
globally routed at its own 50% outline, 901.60 x 1,335.52 um.

2 Result
========

::

    met1   222316  206426   92.85%   7701
    met2   275393  319346  115.96%  51004
    met3   192202  168852   87.85%   7968
    met4   131328  137333  104.57%  17463
    Total  821239  831957  101.31%  84136

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run station_19 (frozen)
     - Run station_22
   * - Synthesized cells (area)
     - 45,692 (502,628 um2)
     - 50,835 (590,138 um2)
   * - Hit buffer / builder cells
     - 9,272 / 14,927
     - 17,646 / 11,615
   * - Wire after placement, buffer + builder
     - 2.10 m (57%)
     - 1.67 m (45%)
   * - Demand, buffer + builder
     - 377,998 (47%)
     - 307,140 (37%)
   * - Demand / resource at the 50% outline
     - 808,025 / 761,026 (106.2%)
     - 831,957 / 821,239 (101.3%)
   * - Setup after the placement repair, ss_100C_1v60
     - -0.104 ns
     - -5.265 ns

The summaries cost more cells than the 780 pair bits they replace, so the
outline grows and the slots, the template port and the ports spread with
it: the buffer and builder lose a fifth of their wire, the partition none.
A tree level on a 19-bit key takes about 4 ns at ss_100C_1v60, and the
new entry's reduction still ends 5 ns late. The change was not taken.

3 Conclusion
============

Three changes aimed at the units that carry the wire, this one, the
bit-serial builder (run station_20) and the slots' best pair (run
station_21), brought the route's usage at 50% from 106.2% to between
100.3% and 116.1%, never under the resource. The candidate search over 40
shared entries for every anchor of a window, which the function asks for
at each close, keeps about 300,000 tracks of demand however it is
arranged. The partition therefore stays at the highest starting
utilization that routes clean, and 50% stands open.
