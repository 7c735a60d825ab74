=====================================================
spc_station run 04: placement behind the top's abstract
=====================================================

The partition was taken from synthesis to placement in the main build
folder with the RTL of commit d5695fc (six builder stages, held command data without reset, SRAM
port 0 pins grouped) and the flow of commit 651be0f, which repairs setup
after detailed placement, and its abstract was written for the top's run
05. ``make station-timing`` read it in mode ``func``
at ss_100C_1v60 with scan flops, clock gates, 5% derates and 0.37 ns of
set-up uncertainty, with ideal clocks::

  setup WNS    -0.055 ns
  setup TNS      -0.1 ns
  hold WNS      0.331 ns (ideal clocks)
  setup violations 2 endpoints

The two failing endpoints lie in the candidate builder, from the captured
entry layers to the candidate register, 36 cells deep::

  0.965  0.965 v u_builder/held_layer[39]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
  0.346  4.487 ^ u_builder/place11282/X (sky130_fd_sc_hd__buf_12)
  0.332  7.708 v u_builder/place9392/X (sky130_fd_sc_hd__buf_12)

The figures before and after the builder's pipeline change are listed
below.

=====================  ============  ==============
Figure                 Run P3        This run
=====================  ============  ==============
Setup WNS (ns)         -10.90        -0.055
Setup TNS (ns)         -1,614.3      -0.1
Failing endpoints      274           2
Outline (um)           931 x 1,306   983 x 1,349
Placed cells           --            113,254
Cell area (um2)        689,499       703,835
Utilization            --            54%
=====================  ============  ==============

The target of -0.62 ns at placement is met. Global routing of this
database was not run. The trial route of the similar P5 database is in the
record of run 02 and does not route at this utilization, which the design
review lists as finding C1. Run 02's P6 placed the later RTL of commit
4ebe432 in the same flow at -0.051 ns.
