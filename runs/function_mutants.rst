=====================================
Function run: mutants and coverage
=====================================

The sign-off command's coverage and mutants checks were run on the RTL and
testbench of commit 4ebe432 with ``signoff run signoff/spc_top.toml --only
mutants``, and coverage earlier on commits fc1bfa7 and 5221fb7. Coverage
passed its three items each time. The mutant counts are listed below.

==========================  =========  ============  ==========
Draw                        Caught     Equivalent    Survived
==========================  =========  ============  ==========
All modules (bar 26 of 30)  26         1             4
Control logic (bar 14/20)   15         1 (+1 set     5
                                       aside)
==========================  =========  ============  ==========

The first run, on commit fc1bfa7 with the first testbench, caught 23 of 30
and 12 of 20. The checks added since then are refused frames and RDATA at
all five ring nodes, near-miss templates for every cared bit, mirrors and
second-bin settings, test-mode reset pass-through, the tie rules of the
candidate, hits placed in given buffer entries and a ``bc0`` realignment.

The survivors and the reason no short test reaches them are listed below.

=====================================================  ==============================================
Survivor                                               Reason
=====================================================  ==============================================
``u_top_ring.pending_address[9]`` inverted             swaps SRAM 0 with 2 and 1 with 3 on every port 0
                                                       access, so templates only trade places in a row,
                                                       and a result never depends on that place
``u_builder.stage_4_bx``, ``held_crossing`` not reset  each register is loaded before it is read
``u_configured_sync.q`` not reset                      differs only in the first ring cycle after a
                                                       ring reset, when no frame can reach the node
``pair_near`` case items (four mutants)                each affects one pair of buffer entries only;
                                                       a test would need that exact pair in use
``u_dispatch`` index bit stuck at 1                    not analysed
=====================================================  ==============================================

The ``pair_near`` and dispatch survivors are weaknesses of the testbench
and are left open.

Partition draw
==============

``signoff run signoff/spc_station.toml`` draws its own mutants from the
partition's modules. On the testbench of run station_06 it caught 21 of 30
and 7 of 20, with most survivors in the hit buffer. The testbench now
drives the buffer entry by entry inside the existing runs, since the bench
holds at most twelve runs:

- ``range`` puts the anchor of a three-layer track in every entry 0 to 38,
  with duplicate hits whose fine times differ in bits 3 and 4, and a probe
  hit exactly at the window's close edge. It covers the pairing of all 780
  entry pairs with the higher entry written last and 711 with the lower
  entry written last. It fills all 40 entries and checks that a 41st hit
  waits for the close, and that a hit sent into a buffer with room is
  taken on its due edge.
- ``latency`` sends the last layer of a track 6 down to 1 edges before its
  window closes, and checks which join the window and which are counted
  late.
- ``reset_clk`` reads station 0's identity over the ring in test mode,
  where the ring runs on ``clk``.

The same command with ``--only lock,design,bench,mutants`` on the
testbench of this change caught 29 of 30 and 17 of 20 (bars 26 and 14),
with every run passing; ``range`` now takes 3.6 s and the twelve runs about
23 s. The four survivors and the reason no legal input reaches them are
listed below.

=====================================================  ==============================================
Survivor                                               Reason
=====================================================  ==============================================
slot 5 ``free`` stuck at 1 (28)                        window closes are at least two cycles apart and a
                                                       sweep takes 16, so the slot after the last one
                                                       loaded is always free again
dispatch step bit stuck at 1 (109)                     for the same reason the round-robin search never
                                                       goes past its first step
ring node ``position <= 6`` stuck at 1 (95)            the position reaches 7 only when the frame marker
                                                       stays high for over seven cycles, and frames are
                                                       exactly seven bytes
slot 0 ``compare_valid`` stuck at 1 (111)              the extra histogram updates come after the winner
                                                       has read the histogram, and the next sweep's first
                                                       row clears it (reasoned from the RTL, not
                                                       simulated)
=====================================================  ==============================================

The pairs that no test places (69 of 780 with the lower entry written
last) are a known gap of the testbench.

Top Draw, Testbench of Commit a345cb6
=====================================

The top's draw had four survivors in run top_14 (26 of 30, 16 of 20). The
testbench now sends the buffer placement rounds of ``range`` to all four
stations and reads the candidate counters of stations 1 to 3, puts the
last hit of a window, arriving at the window's last edge, into each of
the 40 buffer entries in ``latency``, and disables all stations there,
checks that their hits are discarded, and enables them again. With
``--only lock,design,bench,coverage,mutants`` the top's draw caught 29 of
30 and 19 of 20 (bars 26 and 14) and the partition's draw stayed at 29 of
30 and 17 of 20, with every run passing and coverage met.

=====================================================  ==============================================
Mutant                                                 Caught by
=====================================================  ==============================================
partition ring ``cfg_enable`` stuck at 1 (29)          ``latency``, disabled stations
hit buffer ``layer_flag`` write term stuck at 1 (30)   ``latency``, last-edge hits in every entry
hit buffer ``pair_near`` case items (32, 101, 103,     ``range`` (32, 101) and ``latency`` (103, 109)
109)
=====================================================  ==============================================

Two survivors of the top's draw stay, because no legal input reaches
them.

=====================================================  ==============================================
Survivor                                               Reason
=====================================================  ==============================================
top ring ``pending_address[9]`` inverted (3)           it swaps SRAMs 0 and 2 and SRAMs 1 and 3 on
                                                       every port 0 write and read alike, so read-back
                                                       is unchanged and templates only trade places
                                                       within a row, which the result does not depend
                                                       on; only never-written words would show it
dispatch bit 2 of the search step stuck at 1 (111)     as for the partition's draw, the round-robin
                                                       search never goes past its first step
=====================================================  ==============================================

A probe of the crossing counter, from the RTL only and not simulated,
suggests that with an odd link delay a ``bc0`` one cycle early (a legal
realignment) closes windows on consecutive edges, where the design
expects closes at least two cycles apart and the testbench's model
predicts none. It is listed as an open item.

The ``wrap`` run now simulates that case. It sets link delay 9 and sends a
``bc0`` one edge ahead of the first orbit, with traffic from 36 crossings
before it to 40 after, and then the run's own ``bc0`` exactly one orbit
after the new alignment. With the crossing counter before commit 264fe2d
the stations see no break in ``win_bx`` (their discarded counters stay at
0 against 19 to 23 expected), and the run fails with 91 errors at seed 1
and 76 at seed 2. Among them are segments of crossings 3,543 to 3,558,
where no candidate may be built after the break, and wrong ranks in
crossings 28 to 43. With commit 264fe2d the run passes at both seeds.
Segments of windows closed before a realignment are left out of
``latency_cycles``, which stays at 38.

A ``bc0`` one edge late is in the bench since commit a5622df, as a third
phase of ``wrap`` after a fresh alignment at link delay 9. The model had
taken the new count's negative crossing numbers without a modulo, so it
flushed where the manual continues the sequence, and it kept the stored
hits under the old count's numbers. It now keeps each hit's own ``bx``
and compares modulo the orbit. The phase checks one realignment, no
discarded hit, one late hit and 19 candidates in stations 2 and 3, and
every counter against the model. With the old model it fails with 52
errors at seed 1, and with the last hit of crossing 3,543 moved past
``bc0`` it fails on that hit's transfer. The top draw still catches 29 of
30 mutants and 19 of 20 in control logic.

Slot Best Pair and SRAM Selects, Testbench of Commit 6815384
=============================================================

The RTL of this section keeps a running best and second bin in every
slot, passes the fit fields and the pair to the winner over two chains
through the slots, and holds both SRAM chip selects off while
``test_mode`` or ``scan_en`` is high. Both draws were run with
``--only lock,design,bench,coverage,mutants`` on the testbench of commit
c781a4c and again on that of commit 6815384. Every run passed each time,
and coverage stayed at 99.30% of lines and 98.45% of branches in the
partition and 99.47% and 98.64% at the top. The counts are listed below.

==========================  ===============  ===============
Draw                        Commit c781a4c   Commit 6815384
==========================  ===============  ===============
Partition, all (bar 26)     27 of 30         28 of 30
Partition, control (14)     19 of 20         19 of 20
Top, all (bar 26)           26 of 30         27 of 30
Top, control (14)           19 of 20         19 of 20
==========================  ===============  ===============

The two survivors that a test could reach were both in the comparators
that pick the row's best two bins, and both needed a tie of votes,
quality and laterality between two row entries, which random templates
almost never give. Two SRAM_WRITE attempts check the chip-select rule.
No mutant on the new gate was drawn at either level, so each check was
run once against a copy of the wrapper with one input left out of the
gate (``BAD00004`` and ``BAD00005`` read back, at seeds 1 to 3). The
added checks are listed below.

==================  ============================================  ===============================
Run                 Check                                         Catches
==================  ============================================  ===============================
``bins``            four sets of tied bins, one for each slope    partition 31, top 4
                    bit, with the higher slope at the lower row
                    position for all six position pairs, in
                    every slot of every station
``reset_clk``       SRAM_WRITE with the ring on ``clk`` in test   the ``test_mode`` input of the
                    mode, word read back unchanged                gate
``reset_clk``       SRAM_WRITE executed with ``scan_en`` alone,   the ``scan_en`` input of the
                    ``ring_clk`` stopped at the launch edge,      gate
                    word read back unchanged
==================  ============================================  ===============================

The survivors that remain, and the reason no legal input reaches them,
are listed below.

=====================================================  ==============================================
Survivor                                               Reason
=====================================================  ==============================================
partition 23, slot 7 ``merge_valid`` not reset         it loads ``row_valid_q``, which is reset, at
                                                       every edge, and a reset lasts at least 33 edges
partition 32, slot 5 ``free`` stuck at 1               as before, the slot after the last one loaded
                                                       is always free again
partition 98, ring node ``position <= 6`` stuck at 1   as before, frames are exactly seven bytes
top 5, ``pending_address[9]`` inverted                 as before, templates only trade places within
                                                       a row
top 12, station 2 winner ``second`` not reset          it reaches ``seg_data`` only with
                                                       ``second_ok``, which is reset and loads at the
                                                       same edge
top 28, slot 2 ``row_best`` not reset                  every merge step reads it one edge after it
                                                       was loaded
top 110, dispatch step bit 2 stuck at 1                as before, the search never goes past its
                                                       first step
=====================================================  ==============================================

The twelve runs now take 32.2 s at the partition and 31.5 s at the top
(``bins`` 4.0 s, ``reset_clk`` 1.4 s). The gate-level simulation was not
run, because no netlist of this RTL exists yet. The ``scan_en`` case
raises both resets and ``test_mode`` before ``scan_en`` falls, so that a
netlist whose chains have shifted keeps its selects off until its pins
are cleared, and this has not been simulated. The launch edge of that
case (the eighth ``ring_clk`` edge after the frame starts) is taken from
the RTL, and if it moves the case no longer reaches the pins under
``scan_en`` and stops catching a missing ``scan_en`` input.

Flush Count Registered, Commit ddb5918
======================================

Commit ddb5918 registers the entries that a flush drops and counts them a
cycle later. Both draws were run again on it, the top's in CI's dry run of
commit 271626d (``--only lock,design,bench,coverage,mutants``) and the
partition's in a run of its own of the same checks on commit 192e381.
Every run passed; the top caught 27 of 30 and 19 of 20 in control logic,
the partition 28 of 30 and 19 of 20, with the same survivors as in the
table above (top 5, 12, 28 and 110; partition 23, 32 and 98). Coverage
was 99.30% of lines and 98.46% of branches in the partition and 99.47%
and 98.65% at the top.
