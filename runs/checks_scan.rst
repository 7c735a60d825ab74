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

4 Running the Check
===================

The targets are in ``flow/checks.mk``. They read the databases that the flows
have written, the newer of ``3_place.odb`` and ``3_3_place_gp.odb``, and fail
when one is missing::

    make -f flow/checks.mk check-scan check-scan-fails check-scan-top

The trace of the station is kept in ``build/checks/scan/spc_station`` until
its database changes. The times are listed below.

====================  ======================  ============
Target                Netlist simulated       Time
====================  ======================  ============
``check-scan``        station                 about 3 min
``check-scan-fails``  station copy            about 3 min
``check-scan-top``    top and four stations   about 22 min
====================  ======================  ============

5 Not Checked
=============

The following were not covered:

* shift timing, that is hold on the scan paths and the phase of the lockup
  latches, because gates have no delay and the clock tree is ideal
* capture cycles with ``scan_en`` low, and ATPG patterns
* netlists after the clock tree and after routing
* whether a chain ends on the first stage of a synchronizer
* the SRAM macros, which are outside the chains
