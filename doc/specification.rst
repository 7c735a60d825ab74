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

=========================  ============================================================
Unit                       Function
=========================  ============================================================
``spc_hit_input``          port register and skid buffer, SEC-DED correction, hit classification
``spc_hit_buffer``         40 entries, each freed after the window of its own crossing is built
``spc_candidate_builder``  anchor search and layer choice at each window close
``spc_slot_dispatch``      round-robin slot assignment and lost-candidate count
``spc_template_port``      pin registers of the template broadcast and its fan-out
``spc_slot`` (x8)          candidate register, four template comparators, 16-bin histogram
``spc_winner``             best and second bin of each finished slot, fit-field queue
``spc_segment_fit``        t0 and position from the drift times
``spc_segment_output``     80-bit output register, two cycles per crossing
``spc_station_ring``       ring node, registers, command handshake, configuration copy
=========================  ============================================================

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
Template sweep and compare register                    17
Winner and fit                                         4
Partition output register, second segment              2
Top input register, mirror filter, ranking             4
Output register, second output cycle                   1
Total                                                  38
=====================================================  ======

At eight slots and one candidate per crossing every slot is busy all the
time. A slot therefore takes its next candidate in the cycle after its
sixteenth row, and hands its histogram and fit fields to the winner's queue
in its last row cycle.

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
The minimum length of 400 ns covers four ``ring_clk`` cycles, so each side
of every handshake sees a reset of the other.

4.3 Scan
--------

Every flop is scanned. Each partition has four chains and the top four of
its own, so the top's 20 scan ports carry 20 chains. Chains are stitched by
location after placement. A lockup latch sits wherever a chain passes from
one clock tree to the other, and no chain ends on the first stage of a
synchronizer.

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
