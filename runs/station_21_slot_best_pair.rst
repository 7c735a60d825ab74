=============================================
spc_station run 21: slots keep their best pair
=============================================

1 Change
========

Each slot keeps its own best and second bin as it sweeps, and the winner
receives the two bins and the fit fields over two chains through the slots
in slot order, 110 bits in place of 2,632 (design review F1, V2, V5 to
V7). The slots grow by about 160 registers each, so the synthesized
partition grows from 45,692 to 50,737 cells (502,628 to 548,815 um2),
while the winner falls from 4,599 cells to about 210. The same change
holds the SRAM chip selects inactive while ``scan_en`` or ``test_mode`` is
high (F6, V4). The netlist of branch arch-slot (commit d5c43d4; the later
commits change the top and the text only) was placed and globally routed
at its own 50% outline, 911.72 x 1,343.68 um, as in run station_19.

2 Result
========

::

    [INFO GRT-0096] Final congestion report:
    met1            226620        211160           93.18%             6 /  2 / 6311
    met2            280108        315541          112.65%             2 / 12 / 43339
    met3            196525        177568           90.35%             6 /  3 / 7054
    met4            133363        134634          100.95%             1 /  9 / 12645
    Total           836616        838903          100.27%            15 / 26 / 69349

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at the 50% outline
     - Run station_19 (frozen)
     - Run station_21
   * - Demand / resource (usage)
     - 808,025 / 761,026 (106.2%)
     - 838,903 / 836,616 (100.3%)
   * - Overflow
     - 88,722
     - 69,349
   * - Demand of the winner
     - 57,083
     - none left as a unit
   * - Demand of the slots
     - 151,917
     - 201,862
   * - Setup after the placement repair, ss_100C_1v60
     - -0.104 ns
     - +0.006 ns

The change takes the winner's wire out and lowers the demand against the
resource by six points, which is not enough alone: the hit buffer and the
builder still want 425,712 tracks, half of the demand.

3 Trial u30
===========

The frozen netlist was also placed and globally routed at 30% starting
utilization (1,182.66 x 1,569.44 um): 2,066 overflow (941 on met3, 1,052
on met4) at 74.4% usage, with setup after placement met. The 25% outline
routes clean (run station_18), so the highest starting utilization that
routes clean for the frozen netlist lies between 25% and 30%.
