=============================================
spc_station run 07: technology mapping
=============================================

1 Cause
=======

The sign-off of run station_06 counted 85,558 logic cells in the
synthesized partition against the 48,000 that it allows (1.5 times the
32,000 cells of the limits file). The flow's synthesis was compared unit by
unit with a plain Yosys mapping of the same RTL (commit bd95144), with the
slow Liberty, the flow's driver and load, and a 12.475 ns target. The slot
is the clearest case:

=====================================  ===========  =======  ===========
ABC script                             Logic cells  Buffers  Area (um2)
=====================================  ===========  =======  ===========
flow's area script                     5,307        252      33,900
flow's speed script                    2,265        121      28,700
ABC choice mapping (``&dch; &nf``)     1,938        0        27,100
=====================================  ===========  =======  ===========

The flow's area script (``map -B 0.9`` with upsizing) builds most of a slot
from two- and three-input NANDs, and it gives the candidate builder 23,864
logic cells where the choice mapping gives 13,990 and the winner 7,686
where it gives 4,264. Leaving out the adder map changed the slot by 2%.

2 Fix
=====

``flow/common/abc_map.script`` holds the choice mapping, and
``flow/common/mapping.mk`` runs the flow's synthesis with a folder of links
to its scripts in which this file stands in for the area script. Both
levels use it. The partition's synthesized netlist of the same RTL then
reads:

=====================================  =============  ==============
Figure                                 Run station_06  Run station_07
=====================================  =============  ==============
Logic cells (buffers and ties aside)   85,558         45,393
Cells                                  93,294         46,464
Flops                                  7,097          7,102
Cell area without scan (um2)           605,816        505,225
Slot (one of eight), logic cells       4,986          1,864
Candidate builder, logic cells         23,090         14,235
Hit buffer, logic cells                9,502          8,660
Winner, logic cells                    7,601          4,303
=====================================  =============  ==============

The placed partition meets 12.475 ns within 0.444 ns after the flow's
setup repair (487 endpoints, worst at ``u_builder/candidate[4]``).

3 Outline
=========

``make station-outline`` sized the partition for the new netlist at 50%,
40% and 33% starting utilization. Each trial ran the floorplan and global
placement with the flow's settings in a folder of its own, then a global
route of the placed database with the project's layer reservations and 30
congestion iterations. All three overflowed:

=======  ======================  =======  ======================
Start    Outline (um)            Density  Overflow (gcell total)
=======  ======================  =======  ======================
50%      885.50 x 1,267.52       0.60     at least 58,265
40%      1,016.14 x 1,376.32     0.50     at least 47,374
33%      1,143.56 x 1,482.40     0.43     31,085
=======  ======================  =======  ======================

The first two totals are of the 10,000 worst gcells per direction that the
report lists. Cells fell by half but the wide buses (the template row to
eight slots, the 40 hit entries to the builder) did not, so the routing
demand fell much less than the cell count. The outline stays at 25%
starting utilization, 1,349.18 x 1,653.76 um, with density 0.35 and the
layer reservations of run station_05.

4 Open
======

- The starting utilization is 25% against the specification's 50%
  (design review C9).
- The 25% outline was not tried as a separate trial: it is the outline of
  the full run that follows.
