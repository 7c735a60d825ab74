=====================================================
spc_station trial 12: repairs on the routed partition
=====================================================

1 Aim
=====

The routed partition of run station_09 fails sign-off on 303 antenna nets,
2 router shorts, 1,266 slew and 71 capacitance pins, and setup. A round of
repairs on the routed database was tried as a scripted stage after the
detailed route: diodes by ``repair_antennas`` (and one diode beside each
gate over the ratio on a net that already had one, which the repair skips
with GRT-0243), ``repair_design`` and ``repair_timing`` on the extracted
parasitics, legalization with the unchanged cells locked, and a route of
the changed nets and of the nets at the router's markers. The trial ran on
a copy of the database with four threads.

2 Result
========

No round produced a clean layout, and the stage was not taken into the
flow. The table below gives each attempt.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Attempt
     - Router markers
   * - ``detailed_route`` on the whole repaired database
     - 92,701 at 80% of its first pass, the curve of a route from nothing
       (run station_09: 120,475 after its first pass, 3 h 16 min in all)
   * - Full round (549 diodes, 405 resized cells, 172 buffers, 3,153 nets
       changed), other nets held as fixed wiring
     - 40,291, 8,392, then 2,942 after 13 passes; stopped
   * - The same round with the 11,458 nets that cross a moved cell freed
     - 98,387 after the first pass, about 75,000 after the second; stopped
   * - Diodes and marker nets only (4,472 nets freed)
     - 65,718, 43,734, 40,548 over three passes; stopped
   * - No repair, only the 6 nets at the router's markers freed
     - 307, then 22 after the last pass, against 5 before

In this build of the router a route on a routed database rips up every
net in its first pass, so a repair round costs a route from nothing. With
the other nets held as fixed wiring it cannot move neighbours, and ended
worse than the route it started from. A route of the whole database also
stopped once with DRT-1231 on a flop's reset pin, which ``pin_access``
ahead of it avoided. The resizer read the extracted parasitics only as
wire-load estimates (EST-0027) and missed the long nets, among them a
``nand4_1`` driving about 1 mm at 5.6 ns.

The same was seen on the top: diode repair on the routed database of run
top_12 could not legalize 13 of its diodes in the SRAM column (DPL-0036),
and after a legalization with a longer reach the route stopped with
DRT-1231.

3 Consequence
=============

The partition's remaining faults have to be repaired before its detailed
route, in the stages that own them:

- the two shorts are pin-access conflicts of ``a222oi_1`` cells beside tap
  cells (``_20705_`` at 474, 303 um and near 156, 142 um);
- the bin-clock slew comes from ``clkbuf_16`` leaves that drive 6 to 9
  flops spread over 600 to 900 um, a matter for the clock tree's sink
  clustering or for where the bin registers are placed;
- the port skew comes from two registers, ``u_hit_input/port_valid``
  (0.379 ns early) and ``scan_lockup_0_0`` (0.317 ns early);
- the antenna nets need a wider margin or a second repair before the
  route, and the slew pins a repair with global-route parasitics.
