===================================================
spc_top run 02: the RTL through floorplan and place
===================================================

The first RTL of the top was run against a stand-in partition abstract of
500.48 x 946.56 um. Two faults stopped it before placement, and the
floorplan check then found the capture flops too far from their SRAMs.

Synthesis stopped at the hierarchy check once ``rtl/top.f`` listed the
partition's RTL too. yosys-slang turns each genvar of a blackboxed module
into a parameter of its blackbox, which the Liberty view of the partition
does not have::

  ERROR: Module `spc_station' referenced in module `spc_top' in cell
  `u_station_3' does not have a parameter named 'i'.

The top now reads ``rtl/top.f`` without ``spc_station.sv``, so the partition
enters synthesis as its Liberty view alone.

The floorplan stage then never finished. Its sizing pass works on the worst
path, and before placement that was the reset synchronizer output, one
``nand2_1`` driving 1,984 flops::

  1984    6.405   98.550   77.838   84.145 v u_reset_sync/_7_/Y (sky130_fd_sc_hd__nand2_1)
  -99.467   slack (VIOLATED)

No sizing mends that path, and ``repair_design`` buffers it during placement.
The floorplan stage now removes the synthesis buffers instead of sizing
(``REMOVE_ABC_BUFFERS = 1``), and the run went on to a legal placement with
no setup violation at ss_100C_1v60 (worst slack 1.05 ns, placement
parasitics).

The floorplan check of that placement failed on the capture flops. They are
``sdfrtp_4`` cells, 32 of them per SRAM filling one row from the first pin
eastwards, so the last flops of each SRAM sat up to 198 um from their pins.
``capture_flops.tcl`` now deals the flops to as many rows as keep each
within 40 um of its pin. The table below compares the placement before the
change with the first one after it, which already used the partition
abstract of run 03.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One row per SRAM
     - Rows dealt in turn
   * - Flops on ``dout1`` nets
     - 256
     - 256
   * - Farther than 60 um from the pin
     - 138
     - 0
   * - Farthest (um)
     - 198.0
     - 40.7

The stand-in abstract had no timing inside the partition, so the slack
above covers only the top's own paths. Global routing of this placement was
started but stopped after 20 of its extra iterations, when the real
partition outline replaced the stand-in, and its overflow was not read.
