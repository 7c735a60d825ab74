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
