=================================
Rapakivi-SPC Integration Notes
=================================

1 Block
=======

``spc_top`` is a hard block of 4,298.52 x 3,581.44 um in sky130 with the
sky130hd cells. It routes up to met5 and is fed at the ends of its met5
straps on the die edges, where the chip's core ring meets them. The block
has been routed once, with the route unfinished, and is not signed off
(runs station_06 and top_07). Figures that rest on that route are marked
as first-pass figures.

2 Clocks and resets
===================

The chip drives ``clk`` from a clock buffer beside the south-west corner,
where the pin sits. ``ring_clk`` may run at up to 10 MHz and has no phase
relation to ``clk``. Both resets assert asynchronously and must stay low for
at least 400 ns with both clocks running, because the SRAM pins are cleared
synchronously and each side of every handshake must see the other's reset.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The chip should clock its own registers on the hit
links, ``bc0`` and the segment outputs to match that arrival. The arrival
below was read by the sign-off command on the routed top of run top_13,
whose tree misses its limits, so it will move.

=============  =====================================
Corner         Mean arrival at the block's registers
=============  =====================================
ss_100C_1v60   6.25 ns
tt_025C_1v80   3.46 ns
ff_n40C_1v95   2.26 ns
=============  =====================================

3 Port budgets
==============

The budgets at the block's pins are the specification's and are listed
below, against the mean clock arrival.

=====================================  =========  ====================
Ports                                  Clock      Budget
=====================================  =========  ====================
``hitK_valid``, ``hitK_data``, ``bc0``  clk        5.6 ns input delay
``hitK_ready``                         clk        6.2 ns output delay
``seg_valid``, ``seg_data``            clk        6.2 ns output delay
``ring_in_*``, ``ring_out_*``          ring_clk   40 ns each way
``scan_in``, ``scan_out``              clk        40% of the period
=====================================  =========  ====================

4 Start-up
==========

After both resets the host loads a template set over the ring (one
SRAM_ADDR write and 128 SRAM_WRITE commands, at least five ``ring_clk``
cycles apart), writes CONTROL.link_delay and each station's CONFIG, selects
the set and only then sends ``bc0``. A link delay written while aligned
skips or stretches crossings, as the interface manual states in section
5.1. Hits offered before a station is configured and has seen its first
window close are taken and discarded.

5 Test
======

In test mode the ring-domain flops run on ``clk`` and every reset
synchronizer passes its pin through. The 20 scan chains run from
``scan_in[i]`` to ``scan_out[i]``, four through each partition and four in
the top, and shift at 25 MHz. The SRAMs are not on a chain, and their chip
selects are driven by scanned flops, so shift can read and write them. The
template sets must be loaded again after a scan test.

6 Hand-off views
================

The views that exist so far are made by ``make views`` under
``build/views``: the partition's abstract (LEF) and its slow and fast
timing views, the synthesized netlists and the constraints of both levels.
GDS, SPEF, the top's abstract and the final netlists need routed databases,
which neither level has yet.
