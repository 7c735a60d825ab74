================================
Four-State Reset Simulation Run
================================

1 Method
========

The synthesized netlists are simulated in Icarus with the kit's cell models
(``FUNCTIONAL``, ``UNIT_DELAY`` of 1 ns). Every flop and latch of these
models starts at X. ``clk`` runs at 12.475 ns and ``ring_clk`` at 100 ns from
time 0. ``rst_n`` and ``ring_rst_n`` are held low for the minimum length of
400 ns and then released together. ``test_mode``, ``scan_en``, ``scan_in``
and every data input stay at 0.

Each control output is read in the middle of a cycle of its own clock. It
must be 0 or 1 from the fifth cycle after the release, for 496 ``clk``
cycles and 59 ``ring_clk`` cycles. Earlier samples are recorded but not
judged.

The netlists are listed below. This ORFS version writes no ``1_synth.v``.
``1_2_yosys.v`` is the netlist from which ``1_synth.odb`` is read.

=========================  =============================================================
Level                      Netlists
=========================  =============================================================
``spc_station``            ``build/spc_station/results/1_2_yosys.v`` (10:07)
``spc_top``                ``build/spc_top/results/1_2_yosys.v`` (10:31), the station
                           netlist above, kit model of ``sky130_sram_1kbyte_1rw1r_32x256_8``
``spc_station``, stitched  netlist written from ``3_place.odb`` (10:24) by ``check-scan``
=========================  =============================================================

The SRAM model is a run-time copy under ``build/checks``. Icarus cannot bind
the model's ``mem`` array where it is used ahead of its declaration, so the
copy declares it first. Its access messages are turned off.

2 Results
=========

Every check passed. The number of X samples in the judged window is given
below for each output group.

=========================  ===========  ===========  ==========  ================  ======
Netlist                    hit*_ready   seg_valid    scan_out    ring_out_frame    Result
=========================  ===========  ===========  ==========  ================  ======
``spc_station``            0            0            0           0                 pass
``spc_top``                0            0            0           0                 pass
``spc_station``, stitched  0            0            0           0                 pass
=========================  ===========  ===========  ==========  ================  ======

No control output read X at any sample, reset included. The first ``clk``
sample is at 6.2 ns. The station's report reads::

    output            X samples   last X at (ns)
    hit_ready                 0           -1.000
    seg_valid                 0           -1.000
    scan_out                  0           -1.000
    ring_out_frame            0           -1.000
    reset released at 400.0 ns, judged from 4 cycles after it for 496 clk and 59 ring_clk cycles
    FOURSTATE PASS

In the synthesized netlists ``scan_out`` is tied low, because scan flops are
put in after the floorplan. The stitched station netlist was therefore run
too. There each ``scan_out`` is the output of the last flop of its chain,
and it was known in every sample. It was known as well in the stitched
netlist of 11:03.

3 Failure case
==============

``check-fourstate-fails`` leaves the ``RESET_B`` pin of the first stage of
the station's ``clk`` reset synchronizer open in a copy of the station
netlist. The domain behind it never leaves X, and the check fails as
required. The two runs are compared below.

=======================  =============  =============  ==============
Netlist                  hit_ready X    seg_valid X    Result
=======================  =============  =============  ==============
``1_2_yosys.v``          0 of 496       0 of 496       FOURSTATE PASS
copy, ``RESET_B`` open   496 of 496     496 of 496     FOURSTATE FAIL
=======================  =============  =============  ==============

4 Running the Check
===================

The targets are in ``flow/checks.mk``. They read the netlists that the flows
have written and fail when one is missing::

    make -f flow/checks.mk check-fourstate check-fourstate-fails check-fourstate-stitched

The station takes about 30 s and the top about 50 s. Logs are written to
``build/checks/fourstate/<level>/fourstate.log``.

5 Not Checked
=============

The following were not simulated:

* the top with stitched partitions, or any netlist after the clock tree
* a reset of one domain alone, and a reset asserted during traffic
* inputs at X, and any input other than the quiescent values
* the data outputs (``seg_data``, ``ring_out_data``), which may stay X
  until data arrive
* glitches, because gates have no delay and outputs are read only in the
  middle of a cycle
