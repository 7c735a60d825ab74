===================================================
spc_station run 19: where the wire is at 50%
===================================================

1 Run
=====

The frozen netlist (commit eaa4b6d, the synthesis of run station_18) was
placed and globally routed on the outline that the specification's 50%
starting utilization gives it (floorplan document, section 2.1): a core of
850.08 x 1,289.28 um in a partition of 859.28 x 1,300.16 um. The flow was
that of run station_18 with calibrated wire parasitics, the settings on
the command line (``DIE_AREA``, ``CORE_AREA``) and the repair after global
routing left out, since only the route's demand was wanted. The unit of a
net is the unit of its driver (``make station-wire-report``, which runs
``wire_by_unit.tcl`` and ``demand_map.py``).

2 Result
========

After the placement repair the setup slack at ss_100C_1v60 was -0.104 ns
on the calibrated estimate, so timing does not stop the 50% outline. The
global route does, with 88,722 overflow:

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            204607        206122          100.74%             8 /  2 / 12468
    met2            255877        298380          116.61%             2 / 11 / 48108
    met3            178618        176876           99.02%             9 /  3 / 13463
    met4            121924        126647          103.87%             3 / 10 / 14683
    Total           761026        808025          106.18%            22 / 26 / 88722

The table gives each unit's half-perimeter wire length after placement and
its share of the route's demand in gcell tracks. The route guides are
padded, so each layer's guide count is scaled to the router's own demand
on that layer before it is shared out.

.. list-table::
   :header-rows: 1
   :widths: 22 13 9 11 11 11 11 12

   * - Unit
     - Wire (um)
     - Share
     - met1
     - met2
     - met3
     - met4
     - Demand (share)
   * - ``u_builder``
     - 1,207,460
     - 32.8%
     - 56,729
     - 83,891
     - 38,797
     - 35,736
     - 215,153 (26.6%)
   * - ``u_hit_buffer``
     - 897,056
     - 24.4%
     - 41,396
     - 58,153
     - 38,074
     - 25,222
     - 162,845 (20.2%)
   * - ``u_slot`` (8)
     - 715,219
     - 19.4%
     - 41,064
     - 60,470
     - 28,992
     - 21,391
     - 151,917 (18.8%)
   * - ``u_template_port``
     - 309,244
     - 8.4%
     - 15,892
     - 25,940
     - 20,912
     - 10,169
     - 72,913 (9.0%)
   * - ``u_winner``
     - 278,961
     - 7.6%
     - 15,032
     - 20,550
     - 13,042
     - 8,459
     - 57,083 (7.1%)
   * - ports
     - 103,938
     - 2.8%
     - 8,118
     - 10,385
     - 4,026
     - 2,595
     - 25,124 (3.1%)
   * - ``u_hit_input``
     - 77,414
     - 2.1%
     - 5,031
     - 7,077
     - 4,171
     - 1,982
     - 18,261 (2.3%)
   * - other units
     - 91,702
     - 2.5%
     - 10,762
     - 11,250
     - 2,934
     - 1,401
     - 26,347 (3.3%)
   * - Total
     - 3,680,993
     -
     - 206,122
     - 298,380
     - 176,876
     - 126,647
     - 808,025

The hit buffer and the candidate builder carry 57% of the wire and 47% of
the demand; the winner, which gathers eight histograms, another 7%. The
route needs its demand well under its 761,026 tracks, about 610,000 at the
80% at which the 25% outline routed clean, so about 200,000 tracks must
go, and only these units hold that much.

.. figure:: station_19_demand.png

   Demand over capacity per gcell, all four layers together: white to
   yellow under half, red up to one, purple over. The whole partition is
   over capacity, slightly less so at the east edge.

3 Follow-up
===========

The hit buffer and candidate builder, and the slots and winner, are
re-planned to carry less wire (design review F1 and the review of the
changed plan). The changed netlist is judged the same way, at its own 50%
outline.
