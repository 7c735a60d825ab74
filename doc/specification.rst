============================
Rapakivi-SPC Specification
============================

1 Design
========

Rapakivi-SPC is the segment pattern classifier of a barrel muon chamber
trigger ASIC. One device serves the four drift-tube stations of one sector.
Each station partition buffers its hits for the 16-crossing drift window,
builds one four-layer candidate per bunch crossing, matches it against 64
ternary templates and fits up to two segments. The top level stores
sixteen template sets in eight SRAMs, broadcasts the selected set to all
four partitions, removes mirror solutions, ranks the sector's segments and
sends the best four of each crossing.

The device is built in the sky130 process with the sky130hd cell library
and runs at 80.16 MHz, twice the 40.08 MHz crossing rate. Ports, data
formats, registers and every rule that verification needs are given in the
Rapakivi-SPC Interface and Register Manual. This document gives the
structure, the pipeline, the clocking and the physical plan.

2 Structure
===========

2.1 Station partition
---------------------

The station partition ``spc_station`` is hardened once and placed four
times. Its units are listed below in data-flow order.

=========================  =============================================================================================
Unit                       Function
=========================  =============================================================================================
``spc_hit_input``          port register and skid buffer, SEC-DED correction, hit classification
``spc_hit_buffer``         40 entries, each freed after the window of its own crossing is built
``spc_candidate_builder``  anchor search and layer choice at each window close
``spc_slot_dispatch``      round-robin slot assignment and lost-candidate count
``spc_template_port``      pin registers of the template broadcast and its fan-out
``spc_slot`` (x8)          candidate register, four template comparators, 16-bin histogram, running best and second bin
``spc_winner``             fit-field registers, segment checks
``spc_segment_fit``        t0 and position from the drift times
``spc_segment_output``     80-bit output register, two cycles per crossing
``spc_station_ring``       ring node, registers, command handshake, configuration copy
=========================  =============================================================================================

The candidate builder does not compare every pair of buffered hits at each
window close, which would cost about 20,000 cells. Each hit is compared
with the stored hits once, when it is written, and one bit per pair
records whether the two can share a candidate. At the window close only
these bits, the window flags and the chosen anchor's offsets are
evaluated.

A buffered hit keeps a 6-bit tag of its crossing, taken from a local
crossing count, rather than the 12-bit crossing number. Window membership,
the late test and the choice of the earliest hit then need only short
comparisons, and the window flags of every entry are registered one cycle
before each close.

Each slot keeps its own best and second bin while it sweeps, so the winner
never sees a histogram. A bin's key (votes, quality, inverted laterality,
then the lower slope) never falls during a sweep, so the best two over all
bins are the best two of the held pair and the bins of the last row. An
entry is {votes, quality, ~lat, slope} (19 bits), and an entry with zero
votes marks an empty place. The slot registers the row's four bins beside
the histogram, their best two in the next cycle and the merge with the held
pair in the cycle after, each step with one level of comparators. The
registers that each slot holds for this are listed below.

====================  ======  ====================================
Register              Bits    Loaded
====================  ======  ====================================
Row bins              4 x 19  with the histogram, every row
Row best and second   2 x 19  one cycle after the row bins
Held best and second  2 x 19  one cycle after the row best two
====================  ======  ====================================

The row bins with votes are distinct. The template port groups the row's
templates by slope, and only the leader of a group (its best-ranked
template) writes the bin's votes into the row register. The other entries
of that slope are registered with zero votes, so they never displace an
entry with votes, and the row's best two are two different bins. Without
this, two matching templates of one slope would put one bin in both places.

In the merge, a held entry whose bin is one of the row's best two is
dropped, because the row carries its new value. A held entry whose bin was
voted but is not among the row's best two is kept. It ranks below both row
entries, because a bin's key only rises, so it is never chosen. The cases
below show the merge.

==========================  ============================================  ======================
Held best, second           Bins of the row                               New best, second
==========================  ============================================  ======================
5 (3, q7), 9 (3, q6)        9 reaches (4, q6)                             9, 5
9 (4, q6), 5 (3, q6)        9 reaches (5, q6)                             9, 5 (held 9 dropped)
7 (4, q5), 3 (3, q4)        two templates of slope 7 reach (6, q5)        7, 3
5 (3, q6), 9 (2, q6)        5 and 9 in the row, no vote                   5, 9
5 (3, q7), 9 (3, q6)        8 reaches (3, q8)                             8, 5 (higher quality)
2 (2, q7), 7 (2, q5)        11 and 12 both reach (3, q5, lat 0)           11, 12 (lower slope)
4 (2, q5, lat 3)            1 reaches (2, q5, lat 3)                      1, 4 (lower slope)
4 (2, q5, lat 3)            6 reaches (2, q5, lat 2)                      6, 4 (lower laterality)
==========================  ============================================  ======================

A slot takes its next candidate at the edge after its sixteenth row, while
the last vote and the last two merge steps of the previous candidate are
still to come. Nothing is therefore cleared at the load. A first-row flag
travels with the compare, vote and merge steps instead. The first vote of a
sweep reads every bin as empty and restarts the bin valid bits, and the
first merge ignores the held pair. A clear at the load would lose the
previous candidate's histogram before its row-16 vote and its held pair
before its last merge.

2.2 Top level
-------------

The top level ``spc_top`` contains the four partitions ``u_station_0`` to
``u_station_3``, the eight SRAMs and the units below.

======================  ================================================================
Unit                    Function
======================  ================================================================
``spc_bx_counter``      crossing count from ``bc0``, window close to all stations
``spc_template_store``  row sequencer, set select at row 0, port 1 capture, port 0 access
``spc_sram`` (x8)       wrapper of ``sky130_sram_1kbyte_1rw1r_32x256_8``
``spc_mirror_filter``   removes the second segment when it mirrors the best
``spc_ranker``          best four of up to eight segments, two per cycle
top ring node           top registers, SRAM commands, counters
======================  ================================================================

The hit links pass from the south pins to the partitions through buffers
only, so the window timing seen by a station does not depend on the top.

3 Pipeline and latency
======================

The latency of 38 cycles is split as below. It counts from the edge at
which the last hit of a crossing's window can be transferred to the edge at
which the last of that crossing's ranked segments is sampled at the
outputs.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
Hit port register, decode, buffer write                3
Window close, candidate build, dispatch                7
Template sweep, compare register and last vote         17
Running best, winner and fit                           4
Partition output register, second segment              2
Top input register, mirror filter, ranking             4
Output register, second output cycle                   1
Total                                                  38
=====================================================  ======

At eight slots and one candidate per crossing every slot is busy all the
time. A slot therefore takes its next candidate in the cycle after its
sixteenth row. The hand-off to the winner runs over two chains through the
slots in slot order, and only one slot drives a chain in any cycle, because
slots finish in the order they are loaded and loads are at least two cycles
apart. The schedule below counts from a slot's last row cycle R, and each
step is registered at the end of its cycle.

=====  ===============================================  ===============================================
Cycle  Slot                                             Winner, fit and output
=====  ===============================================  ===============================================
R      row 16 compared, fit fields on chain             fit fields (71 bits) registered
R+1    row 16 voted, next candidate's row 1 compared
R+2    row's best two registered, first vote of the     t0 (10 bits) and narrowed fit fields (44 bits)
       next candidate (histogram read as empty)         registered
R+3    held best and second final
R+4    best and second on chain, first merge of the     segment checks and position registered
       next candidate (held pair ignored)
R+5                                                     partition output register, best segment
R+6                                                     second segment
=====  ===============================================  ===============================================

With two steps in the slot after the vote, the winner needs one cycle for
its checks, and the segment timing of the Rapakivi-SPC Interface and
Register Manual, section 4.7, holds without a register added for it.

The winner holds the candidate in two steps. The 71 bits taken from the fit
chain at R are kept until t0 is registered at R+2. From R+2 the fit unit
holds t0 (signed, 10 bits) in its own register, and the winner keeps the 44
bits listed below. The anchor layer follows from the present bits and is
not stored. At R+4 the position is formed from the anchor layer's drift
time minus t0, limited to 0 to 511 and shifted right by 4.

================================  ====
Narrowed fit field                Bits
================================  ====
Crossing                          12
Anchor cell                       7
Present layers                    4
Offsets                           12
Drift time of the anchor layer    9
Total                             44
================================  ====

The signals that enter the winner are listed below.

===========  ======  =========================================================
Signal       Bits    Content
===========  ======  =========================================================
fit chain    72      valid, crossing, anchor, present layers, offsets, drift times
bin chain    38      best and second, each {votes, quality, ~lat, slope}
===========  ======  =========================================================

4 Clocks, resets and test
=========================

4.1 Clocks
----------

The clocks are listed below.

============  ==========  ========  ==================================================
Clock         Period      Mode      Use
============  ==========  ========  ==================================================
``clk``       12.475 ns   func      every register of the classifier and the SRAMs
``clk``       40 ns       shift     scan shift at 25 MHz
``ring_clk``  100 ns      both      ring nodes and configuration registers
============  ==========  ========  ==================================================

``ring_clk`` is asynchronous to ``clk``. Every transfer between them uses a
toggle handshake with held data and two-flop synchronizers. In test mode a
clock mux puts the ring-domain flops on ``clk``. Clock gates are wrappers
around ``sky130_fd_sc_hd__sdlclkp`` with their test enable on ``scan_en``.

4.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain.
Both assert asynchronously and are released through reset synchronizers at
each level. Either reset clears both ends of every handshake. The flops
that drive SRAM pins are cleared synchronously instead, chip selects first.
A reset lasts at least four ``ring_clk`` cycles, so each side of every
handshake sees a reset of the other.

4.3 Scan
--------

Every flop is scanned. Each partition has four chains and the top four of
its own, so the top's 20 scan ports carry 20 chains. Chains are stitched by
location after placement. A lockup latch sits wherever a chain passes from
one clock tree to the other, and no chain ends on the first stage of a
synchronizer.

While ``test_mode`` or ``scan_en`` is high, the SRAM wrapper holds both chip
selects (``csb0``, ``csb1``) of every SRAM inactive. The gate is placed at
the macro pins after the last pin flop, because the pin flops are scanned
and hold scan data in shift and in capture. Neither shift nor capture
cycles therefore access the arrays. ``test_mode`` is constant in each
sign-off mode, so the gate adds no timed path in the functional mode. The
SRAM outputs are X sources for ATPG.

5 Floorplan
===========

The four partitions sit 2x2 around a central column with the eight SRAMs.
Station 0 is placed south-west in orientation N, station 1 north-west in
FS, station 2 north-east in S and station 3 south-east in FN, so every
partition's pin group faces the middle channel at mid-height. Hits enter
on the south edge, segments leave on the east edge and the ring enters and
returns on the west edge. The clock pin is at the south-west corner. The
outlines, channels, SRAM grid and track counts are derived in the
Rapakivi-SPC Floorplan document.

6 Clock tree and power
======================

The main clock is distributed by a scripted H-tree. A trunk runs from the
south-west clock pin along the south strip and up the spine to the die
centre. From there an H on met5 along the middle channel and on met4 up and
down reaches the four partition clock pins, with equal wire and equal
buffers on each arm. A fifth branch clocks the top's flops and SRAMs with
delay added to meet the partitions' flops. ``ring_clk`` has an ordinary
tree.

Partitions have met1 rails and met4 straps with their supply pins on met4.
The top has met5 straps over the whole die, joined to the partitions and
SRAMs in macro grids, and is fed at the ends of its straps on the die
edges. Of the 3% static drop, 2% is given to the top and 1% to a
partition. Each SRAM counts 8 mW.
