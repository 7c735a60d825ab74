============================================
spc_station run 01: synthesis and outline
============================================

1 Run
=====

The partition was synthesized by ``make station-synth`` with the flow's
settings: the slang frontend, hierarchical synthesis with modules above 400
gate equivalents kept, the clock-gate, clock-mux and synchronizer wrappers
kept whole, ABC's area script with ``-noabc`` and no adder map, and the
ss_100C_1v60 Liberty at 12.475 ns. ``make station-outline`` then sized the
partition. The runs read the RTL as it was first marked ready for
synthesis, then the RTL of commit 3f75357, which cut the candidate builder
and registered the counter increments, and the RTL of commit 63df1f0, which
pipelined the builder.

2 Cells by Unit
===============

The cells and area of each unit are listed below, against the estimates
made when the station was planned. Scan flops are not yet swapped in.

=========================  ======  ========  =========  =======  =======
Unit                       Copies  Estimate  First RTL  3f75357  63df1f0
=========================  ======  ========  =========  =======  =======
``spc_slot``               8       8,800     33,739     44,175   44,262
``spc_candidate_builder``  1       3,000     18,652     17,073   24,191
``spc_hit_buffer``         1       2,600     11,453     10,551   11,026
``spc_winner``             1       700       7,469      7,901    8,088
``spc_template_port``      1       700       1,639      1,435    1,449
``spc_hit_input``          1       450       1,142      1,104    1,153
``spc_segment_fit``        1       700       906        924      842
``spc_station_ring``       1       500       731        751      743
``spc_slot_dispatch``      1       150       181        181      181
station glue and output    1       200       1,072      1,142    1,142
clock gates                --      --        94         214      216
Total                      --      17,500    77,079     85,452   93,294
Flops                      --      --        6,223      6,278    7,097
Area (um2)                 --      --        501,560    556,108  605,816
=========================  ======  ========  =========  =======  =======

The slots dominate. Each slot takes about 5,500 cells against 1,100
planned, and all slots together take 45% of the area. Commit 63df1f0
pipelined the candidate builder over six stages, which added 7,100 cells and
800 flops.

3 ABC Script
============

The same RTL (3f75357) was synthesized with the stock ABC speed script and
adder map for comparison. The two results are listed below.

=======================================  ===========  ===========
Figure                                   Area script  Stock
=======================================  ===========  ===========
Cells                                    85,452       52,290
Logic cells (buffers and ties aside)     78,560       46,452
Area (um2)                               556,108      527,279
=======================================  ===========  ===========

The area script maps for delay and duplicates logic, which gives 1.7 times
the logic cells for 5% more area. Sign-off allows the synthesized netlist
1.5 times the 32,000 cells of the limits file, so 48,000 logic cells. Only
the stock script stays below it, and only just. Their timing is compared in
the placement record.

4 Outline
=========

``make station-outline`` counts every flop at the area of its scan twin and
gives the core 50% utilization in the shape that keeps the die 1.2 times
wider than tall. The outlines derived from the two netlists are listed
below.

=========  ===================  ====================  ================
RTL        Cell area with scan  Partition outline     Die
=========  ===================  ====================  ================
First RTL  540,497 um2          875.84 x 1,259.36 um  3,071 x 2,559 um
3f75357    595,390 um2          931.04 x 1,305.60 um  3,182 x 2,651 um
63df1f0    650,221 um2          983.48 x 1,349.12 um  3,287 x 2,738 um
=========  ===================  ====================  ================

The plan has a partition of about 500 x 945 um and a die of about
2,320 x 1,930 um. The outline in ``flow/spc_station/config.mk`` is the
63df1f0 one. It must be derived again from the netlist that is frozen.

5 Open
======

- The partition is 2.8 times the planned area, and the die grows with it.
- The synthesized netlist of 63df1f0 has 86,287 logic cells with the
  flow's settings, against the 48,000 that sign-off allows.
- Four chains of 7,097 flops hold 1,775 flops each, against about 1,200
  planned.
