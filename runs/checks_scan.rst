==========================
Scan Shift Simulation Run
==========================

1 Method
========

The chains are read from the stitched netlist, not taken from the stitching
script. ``scripts/scan/chains.tcl`` loads the placed station database in
OpenROAD. From each ``scan_in[i]`` it follows the net through buffers and
inverters to the ``SCD`` pin of the next scan flop or the ``D`` pin of a
lockup latch, until it reaches ``scan_out[i]``. A chain fails when it forks,
stops short, reaches another chain's port or passes a cell twice. The trace
also requires every ``SCE`` pin to be driven by ``scan_en`` and every flop of
the block to sit on exactly one chain. It then writes the netlist, the chain
lengths and the testbench binding.

At the top, the top's database holds the partitions as blocks. Its netlist
is written first and then linked with the stitched station netlist, so that
the 16 partition chains are traced and shifted through the partitions.

The testbench shifts at 40 ns on ``clk`` with ``scan_en`` and ``test_mode``
high, both resets released, ``ring_clk`` at 0 and every other input at 0.
Each chain receives a walking 1, then 32 bits of 0101, then a pseudo-random
stream, 1,596 bits in all at the station, which is longer than the longest
chain. The position of the 1 and the random seed differ between chains.
Every bit must appear at ``scan_out[i]`` exactly as many cycles after it was
shifted in as the chain has flops. Lockup latches add no cycle.

Icarus with the kit's cell models (``FUNCTIONAL``, ``UNIT_DELAY`` of 1 ns)
was chosen over Verilator. It reads the kit's UDP models as they are,
``sdlclkp`` and ``dlxtn`` included, so no clock gate model has to be written.
It also keeps X, so an open scan input or an uninitialized flop shows up as
X at ``scan_out`` rather than as a plausible 0. The 1 ns on every flop and
latch output removes races through the zero-delay clock buffers. The cost is
speed (section 4).

2 Results
=========

2.1 Station
-----------

The station database is ``build/spc_station/results/3_place.odb`` (10:24,
6,143 scan flops). The trace agrees with the stitching log (1,535, 1,536,
1,536 and 1,536 flops, two lockup latches). The results are listed below.

=====  =====  =======  ========  ======
Chain  Flops  Latches  Compared  Errors
=====  =====  =======  ========  ======
0      1535   0        1596      0
1      1536   0        1596      0
2      1536   0        1596      0
3      1536   2        1596      0
=====  =====  =======  ========  ======

Every ``SCE`` pin is driven by ``scan_en`` and no flop is outside a chain.
The report ends with::

    chains: 4 chains traced in spc_station
    SCAN PASS: 4 chains, 3134 cycles at 40 ns

The flow wrote a new database at 11:03 (6,278 scan flops, chains of 1,569
and 1,570 flops). The check and its failure case were run on it again, with
the same outcome.

2.2 Top
-------

The top database is ``build/spc_top/results/3_place.odb`` (10:39), linked
with the station netlist of section 2.1. The trace found 20 chains and
26,849 scan flops, all of them on a chain. The results are summarized below.

=========  ==============  =======  ========  ======
Chains     Flops           Latches  Compared  Errors
=========  ==============  =======  ========  ======
0 to 15    1,535 to 1,536  8        1612      0
16, 17     569 each        4        1612      0
18         569             0        1612      0
19         570             0        1612      0
=========  ==============  =======  ========  ======

Chains 0 to 15 are the four station copies of section 2.1, in the order
``u_station_0`` to ``u_station_3``. The latch counts are totals over the
chains of a row.

The report ends with::

    chains: 20 chains traced in spc_top
    SCAN PASS: 20 chains, 3150 cycles at 40 ns

The SRAM pins are driven by scanned flops, so chip select and write enable
toggle during shift. The SRAM model printed 7,842 warnings of a write and a
read at one address in the same cycle. The check does not judge this.

3 Failure Case
==============

``check-scan-fails`` ties one ``SCD`` pin low in a copy of the station
netlist (``tests/cases/scan_break.tcl``, the middle ``SCD`` of the netlist).
The shift simulation is then run on the copy with the chain lengths of the
original, and the trace is run on the copy itself. Both must fail. The two
netlists are compared below.

===========================  ======================  =============================================
Netlist                      Shift, chain 1          Trace
===========================  ======================  =============================================
``3_place.odb``              0 errors, SCAN PASS     4 chains traced
copy, one ``SCD`` at 1'b0    783 errors, SCAN FAIL   chain 1 ends at ``u_builder/stage_2_active[17]``,
                                                     945 flops on no chain
===========================  ======================  =============================================

The first mismatch is the walking 1 of chain 1::

    chain 1: cycle 1538 scan_out 0, expected 1 (bit 2 of the stream)

4 SRAM Chip Selects in Shift
============================

Scan shift must neither read nor write the template sets, so ``csb0`` and
``csb1`` of every SRAM must be high whenever ``scan_en`` is high. The top's
trace finds the instances of ``sky130_sram_1kbyte_1rw1r_32x256_8`` in the
linked netlist and requires eight of them, each with both ``csb`` pins
connected. The testbench reads every such pin on the SRAM instance and
samples it on each rising edge of ``clk``, where the SRAM registers it. A
cycle with ``scan_en`` high and a chip select at 0 or X is an event. The run
fails on any event and also when no chip select was found, and its summary
states how many SRAMs and pins were watched.

4.1 Runs station_16 and top_17
------------------------------

The check was run on the routed databases of runs station_16 and top_17
(``6_final.odb`` at both levels). The station database was named with
``SCAN_STATION_DB``, because the file times in the station's results make
``3_place.odb`` the newest of the three candidates. The chains shift without
error (4 chains of 1,801 to 1,802 flops in the partition, 20 at the top with
31,356 scan flops), but every chip select is on during shift. The chip-select
part fails on this layout because its RTL predates the gating of the chip
selects by ``scan_en``. Lines of the report follow::

    chip select: cycle 17 u_template_store/u_sram_0/u_macro csb1 at 0 with scan_en high
    chip select: cycle 43 u_template_store/u_sram_6/u_macro csb0 at 0 with scan_en high
    chip selects: 8 SRAMs, 16 pins watched, 43512 events (2820 at X) on 16 pins in 3682 cycles
    SCAN FAIL: 0 of 20 chains, 16 of 16 chip selects on during shift

The trace shows where the pins come from. Each ``csb0`` is driven through
buffers by its own scanned flop ``u_template_store/port0_enable_n[i]``, and
all eight ``csb1`` pins by the single flop ``u_template_store/port1_enable_n``.
A pin is at X until shifted data reaches its flop and then follows the
pattern. The events per pin are listed below.

=====================  ======================  ======================
SRAM                   ``csb0`` events (at X)  ``csb1`` events (at X)
=====================  ======================  ======================
``u_sram_0/u_macro``   2,721 (560)             2,719 (17)
``u_sram_1/u_macro``   2,721 (546)             2,719 (17)
``u_sram_2/u_macro``   2,719 (151)             2,719 (17)
``u_sram_3/u_macro``   2,719 (150)             2,719 (17)
``u_sram_4/u_macro``   2,721 (542)             2,719 (17)
``u_sram_5/u_macro``   2,721 (543)             2,719 (17)
``u_sram_6/u_macro``   2,719 (43)              2,719 (17)
``u_sram_7/u_macro``   2,719 (149)             2,719 (17)
=====================  ======================  ======================

The SRAM model also printed 9,586 warnings of a write and a read at one
address in the same cycle, which follow from the same cause.

4.2 Failure Case
----------------

``check-scan-chip-select-fails`` copies the traced top netlist and moves
``csb0`` of the first SRAM in it onto the output of the middle scan flop
(``tests/cases/chip_select_break.tcl``), which on top_17 is
``u_station_1/u_winner/half[23]``. The shift simulation runs on the
copy with the original chain lengths and must fail with an event at 0 on the
moved pin. On top_17 the copy fails as expected, but every other chip select
fails for the layout's own reason as well, so the case only isolates the
moved pin once the gated netlist exists. The two runs are compared below.

=========================  ==================================  ========================
Netlist                    ``u_sram_0`` ``csb0``               All chip selects
=========================  ==================================  ========================
top_17                     2,721 events, first 0 at cycle 560  43,512 events, SCAN FAIL
copy, ``csb0`` moved       2,749 events, first 0 at cycle 76   43,540 events, SCAN FAIL
=========================  ==================================  ========================

5 Running the Check
===================

The targets are in ``flow/checks.mk``. They read the databases that the flows
have written, the newer of ``3_place.odb`` and ``3_3_place_gp.odb``, and fail
when one is missing::

    make -f flow/checks.mk check-scan check-scan-fails check-scan-top check-scan-chip-select-fails

The trace of the station is kept in ``build/checks/scan/spc_station`` until
its database changes. The times are listed below.

================================  ======================  ============
Target                            Netlist simulated       Time
================================  ======================  ============
``check-scan``                    station                 about 3 min
``check-scan-fails``              station copy            about 3 min
``check-scan-top``                top and four stations   about 22 min
``check-scan-chip-select-fails``  top copy                about 12 min
================================  ======================  ============

On top_17 the two top targets together took 12 min with ``-j2``, because
they share one trace of the top.

6 Not Checked
=============

The following were not covered:

* shift timing, that is hold on the scan paths and the phase of the lockup
  latches, because gates have no delay and the clock tree is ideal
* capture cycles with ``scan_en`` low, and ATPG patterns
* netlists after the clock tree and after routing
* whether a chain ends on the first stage of a synchronizer
* the SRAM macros, which are outside the chains
* the SRAM write enable, address and data pins in shift, which are free to
  toggle while both chip selects are off
* a netlist with the chip selects gated by ``scan_en``, which does not exist
  yet, so a passing chip-select run has not been seen on a layout
