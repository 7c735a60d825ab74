=================================
Rapakivi-SPC Integration Notes
=================================

1 Block
=======

``spc_top`` is the segment pattern classifier of one barrel sector, a hard
block in sky130 with the sky130hd cells. Four hardened ``spc_station``
partitions sit 2x2 around a central column of eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` SRAMs. The block runs at 80.16 MHz on
``clk`` and its configuration ring on ``ring_clk``. Ports, formats and
registers are given in the Rapakivi-SPC Interface and Register Manual.

The main physical figures are listed below.

==============================  ==========================================
Quantity                        Value
==============================  ==========================================
Die                             4,147.92 x 3,346.96 um (13.883 mm2), at
                                the partitions' 25% starting utilization,
                                run top_17 (``make top-outline``)
Partition                       1,349.18 x 1,653.76 um, routed up to met4,
                                runs station_16 and station_18
Top routing layers              met1 to met5
Signal pins                     south (hits, ``bc0``, ``clk``), west
                                (ring, resets), north (scan, test), east
                                (segments)
==============================  ==========================================

The block is not signed off. The partition of run station_18 and the top of
run top_17 both sign off OPEN, and run top_17 is built on the partition
views of run station_16, since no top has yet been built on those of run
station_18. Each figure below names the run it comes from. A figure that
rests on the SRAMs' typical-only timing view or on the specification's
8 mW per SRAM is marked as an estimate.

2 Clock
=======

The chip drives ``clk`` from a ``sky130_fd_sc_hd__clkbuf_8`` placed beside
the clock pin, which sits on met5 at x = 5.1 um on the south edge, at the
south-west corner. The block's sign-off times ``clk`` from that driver.
From the pin, the H-tree's entry leg runs 1,574 um on met5 over the
south-west partition, which has no row for a buffer, to the first tree
buffer in the west strip, so the chip's buffer drives the whole leg.
``ring_clk`` runs at up to 10 MHz, has no phase relation to ``clk`` and is
timed from a ``buf_4``.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The chip should clock its own registers on the hit
links, ``bc0`` and the segment outputs to match that arrival. The latest
figures are listed below.

=============  ===================  ==============================  =============
Corner         Mean arrival         Insertion delay, pin to the     Skew across
               at the registers     latest flop or SRAM             main-clock flops
=============  ===================  ==============================  =============
ss_100C_1v60   6.25 ns (top_13)     8.503 ns                        4.226 ns
tt_025C_1v80   3.46 ns (top_13)     not yet measured                not yet measured
ff_n40C_1v95   2.26 ns (top_13)     3.108 ns                        1.611 ns
=============  ===================  ==============================  =============

The mean arrival was read by the sign-off command on the routed top of run
top_13 and has not yet been measured on run top_17. Insertion delay and
skew were measured by ``make own-checks`` on runs station_16 and top_17
over the flops of both levels. At ss_100C_1v60 both exceed the
specification's 6.0 ns and 0.8 ns (design review C3), so these figures
will move.

3 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain.
Both assert asynchronously and are released through synchronizers at both
levels. Each reset must stay low for at least four ``ring_clk`` cycles
(400 ns at 10 MHz) with both clocks running, so that each side of every
handshake sees the other's reset and the flops on the SRAM pins are
cleared. Either reset may be applied alone. The block bounds each reset to
one ``clk`` period (12.475 ns) from its pin and checks no hold on it.

4 Port budgets
==============

The budgets at the block's pins are the specification's. They are given
below as the delay outside the block, against the mean clock arrival of
section 2. Every minimum delay is 0.0 ns.

=========================================  ==========  ==================================
Ports                                      Clock       Budget, mode ``func``
=========================================  ==========  ==================================
``hitK_valid``, ``hitK_data``, ``bc0``     clk         5.6 ns input delay
``hitK_ready``                             clk         6.2 ns output delay
``seg_valid``, ``seg_data``                clk         6.2 ns output delay
``ring_in_*``                              ring_clk    40 ns input delay
``ring_out_*``                             ring_clk    40 ns output delay
``scan_in``, ``scan_out``                  clk         40% of the period each way
``rst_n``, ``ring_rst_n``                  --          12.475 ns from the pin to every flop
=========================================  ==========  ==================================

In mode ``shift`` the ring ports move to ``clk`` and take 40% of the 40 ns
shift period (16 ns) each way, as the scan ports do. The other budgets keep
their values. Every output is timed into 20 fF and every input other than
the clocks from a ``buf_4``.

5 Configuration ring
====================

The ring carries one byte per ``ring_clk`` cycle. Its chain order is listed
below with the hop count that addresses each node, and a byte returns six
``ring_clk`` cycles after it enters.

=====  ========================================  =========
Hop    Stage                                     Registers
=====  ========================================  =========
--     ``ring_in_frame``, ``ring_in_data``       --
0      top node                                  1
1      ``u_station_0`` (south-west)              1
2      ``u_station_1`` (north-west)              1
3      ``u_station_2`` (north-east)              1
4      ``u_station_3`` (south-east)              1
--     return register in the top                1
--     ``ring_out_frame``, ``ring_out_data``     --
=====  ========================================  =========

After both resets the host loads a template set over the ring (one
SRAM_ADDR write and 128 SRAM_WRITE commands, at least five ``ring_clk``
cycles apart), writes CONTROL.link_delay and each station's CONFIG, selects
the set and only then sends ``bc0``. A link delay written while aligned
skips or stretches crossings (Rapakivi-SPC Interface and Register Manual,
section 5.1). Hits offered before a station is configured and has seen its
first window close are taken and discarded.

6 Supplies and static drop
==========================

The block has one supply, ``VDD`` at 1.8 V, and one ground, ``VSS``. Both
are met5 straps across the whole die that end in pins on the west and east
edges, 55 straps and 110 pins a net (run top_11). The block is fed nowhere
else, and its static drop was computed with every strap end held at the
supply, so the chip's core ring must meet all of them. The SRAMs'
``vccd1`` and ``vssd1`` and the partitions' met4 pins are joined to these
straps inside the block.

Of the specification's 3% static drop on each rail, 2% is given to the top
and 1% to a partition. The partition's drop below its pins adds to the
top's drop at them. The figures, from ``make own-checks`` on the sign-off
runs of station_18 and top_17, are listed below.

================  =============================  ==================  ==============
Rail              Partition (run station_18)     Top (run top_17)    Both
================  =============================  ==================  ==============
VDD               0.271 mV, 0.015%               10.734 mV, 0.596%   0.611%
VSS               0.262 mV, 0.015%               10.198 mV, 0.567%   0.581%
Limit             1%                             2%                  3%
================  =============================  ==================  ==============

The top's figures and the sums are estimates, because the top's power
(232.3 mW at tt_025C_1v80 on the sustained workload, run top_17) counts
8 mW for each SRAM and the SRAMs have a typical view only. A partition
reads about 30 mW in its own sign-off (run station_16). The top's power is
about twice that of run top_14 (112.9 mW), by close to four partitions'
power, and the difference has not been traced (run top_17), so the top's
drop may be pessimistic.

7 Test
======

Scan test uses the ports listed below.

=============  ====  =====  =====================================================
Port           Dir   Width  Use
=============  ====  =====  =====================================================
``test_mode``  in    1      1 during the whole scan test, 0 in operation
``scan_en``    in    1      1 to shift, 0 to capture
``scan_in``    in    20     chain inputs, north edge
``scan_out``   out   20     chain outputs, north edge
=============  ====  =====  =====================================================

``test_mode`` must be held at 0 in operation, since at 1 the ring-domain
flops run on ``clk`` and every reset synchronizer passes its pin straight
through. Clock gates take their test enable from ``scan_en``. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 are the four chains
of each partition, in the order ``u_station_0`` to ``u_station_3``, and
chains 16 to 19 are the top's own. Shift runs at 25 MHz (40 ns). Every
chain shifts on the final netlists of runs station_16 and top_17 (``make
checks``). The chain lengths of those runs have not yet been recorded.
The SRAMs are not on a chain.

The SRAM chip selects are held inactive while ``scan_en`` is 1, so shift
neither reads nor writes the SRAMs. Capture cycles run with ``scan_en`` at
0 and can still write them, so the template sets must be loaded again over
the ring (section 5) after every scan test. The layouts of runs station_18
and top_17 are built from the RTL frozen at commit eaa4b6d, in which the
chip selects follow scanned flops during shift as well.

8 Hand-off views
================

``make views RUN=<partition run>/<top run>`` writes the views of one run to
``build/views``. ``MANIFEST`` there names the run, the commit, the results
and sign-off folders, and every file with its size, sha256 and source. The
files are listed below.

==========================================  ================================================
File                                        Contents
==========================================  ================================================
``spc_station.lef``                         partition abstract, with ``ANTENNAGATEAREA`` on
                                            every input pin and ``SYMMETRY X Y``
``spc_station.gds``                         partition layout
``spc_station_<corner>.lib``                partition timing at ss_100C_1v60, tt_025C_1v80
                                            and ff_n40C_1v95
``spc_station.v``, ``spc_top.v``            final netlists, as the sign-off exported them
``spc_station.pg.v``, ``spc_top.pg.v``      the same with supply pins
``spc_station_<corner>.spef``               sign-off extraction of the partition
``spc_top_<corner>.spef``                   sign-off extraction of the top, with the
                                            partitions and SRAMs as instances
``spc_top.gds``                             block layout, partitions and SRAMs included
``htree.tcl``                               script that builds the main clock H-tree
``spc_station_func.sdc``, ``_shift.sdc``    partition constraints, one file a mode
``spc_top_func.sdc``, ``_shift.sdc``        block constraints, one file a mode
``MANIFEST``                                run, commit, checks and the list of files
==========================================  ================================================

Each SDC sets its own mode, so it needs no setting from the tool that
reads it. Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 and mode
``shift`` both at 1. The budgets take the mean clock arrival from the
sign-off command's SDC helper (``at_mean_arrival``), which the files source
from the sign-off installation. The netlists come from the sign-off run,
whose SPEF names match them. The views of runs station_18 and top_17 form
a mixed pair, because the top's sign-off read the partition of run
station_16, and ``MANIFEST`` says so.

9 Not yet measured
==================

The figures listed below are not yet measured.

* The mean clock arrival on run top_17.
* Any figure of a top built on the views of run station_18, flat timing
  and the summed static drop of a matched pair among them.
* Insertion delay and skew at tt_025C_1v80.
* The chain lengths of runs station_16 and top_17.
* SRAM timing at ss_100C_1v60 and ff_n40C_1v95. Paths through the SRAMs are
  timed on their typical view with 10% derates, so they are estimates.
* Current density at the supply pins, which the sign-off does not judge.
