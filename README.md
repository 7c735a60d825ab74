# Rapakivi-SPC

Rapakivi-SPC is the drift-tube segment pattern classifier of a barrel muon
trigger ASIC, built in sky130 (sky130hd cells, sky130 SRAM macros) at
80.16 MHz. One device serves the four stations of one sector. Four hardened
station partitions (`spc_station`) sit 2x2 around a central column of eight
256x32 SRAMs. Each partition buffers its hits for the 16-crossing drift
window, builds one candidate per bunch crossing, matches it against 64
ternary templates in one of eight slots and fits up to two segments. The top
level (`spc_top`) stores sixteen template sets, broadcasts the selected one,
removes mirror solutions and sends the best four segments of each crossing.
Its clock reaches the partitions through a scripted H-tree, and a
configuration ring runs on its own clock.

![Routed top level: four partitions around the SRAM column](runs/top_32_routing.png)

The picture shows the routed top level of run top_32 (`scripts/layout_png.tcl`),
with the router's markers at SRAM row 2's top edge. The routed partition
of run station_29 is in `runs/station_29_routing.png`, and the earlier
top of run top_26, with its markers at the segment pins, in
`runs/top_26_routing.png`.

## Status

The design is **not signed off**. The layouts of record are the
partition of run station_29 and the top of run top_32, both laid out from
synthesis after three RTL mends at commit 22eb605: the command reply word
no longer loses a reply to `rst_n`, a late hit of crossing 0 at the orbit
wrap counts as late, and a ring node takes a frame only from its first
byte after leaving reset. Both levels reach a GDS and were judged by the
sign-off command in both modes; both sign-offs end FAIL
(`runs/station_29_top_32_rtl_mends.rst`).

The partition (run station_29) routes to 10 violations after 24
iterations, with 3 DRC markers and 4 LVS shorts, against 488, 140 and 37
in run station_25, because the builder's crossbar is now widened in
global placement. It misses setup by 0.278 ns on 6 builder endpoints and
hold by 0.039 ns on 29 template-row inputs, has 1,616 antenna nets (no
diode repair runs), port skew of 0.867 ns and clock slew of 904 ps on 65
pins behind the port-register delay cells, and 49,869 cells against the
ceiling of 48,000.

The top (run top_32) was built on the abstract of run station_29's
placement, since the partition's routed views came too late for a top run
built after them. It routes to 242 violations and 45 shorts (segment
nets and SRAM row 2's top edge), misses setup by 0.881 ns in the mirror
filter and hold by up to 0.447 ns at the partitions' inputs, and 163
capacitance pins at the partitions' outputs exceed the 0.1 pF that the
routed views give them. The rows of the pin island at the west end of
the west channel have no VSS connection: the flow's final report stopped
on it (PSM-0069), its drop analysis was left out on the command line to
reach sign-off, and the grid check fails. This fault is listed in
`signoff/pending` and not yet mended.

Runs station_27 and station_28 took the builder's corner on. Its cells,
the first stage's four-input AND-OR cells, gathered where the hit
buffer's column meets the builder, bound by their wires and not by their
area. Padded by two sites in every legalization they changed nothing
(run station_27: 818 overflow, the same markers as run station_25 at each
iteration). Placed as their wider drive-2 twins in global placement and
given their own cells back before legalization (run station_28), they
spread over the south half: the global route had no overflow, setup after
its repair was -0.133 ns, and the first detailed route ended with one
marker after 24 iterations, where run station_25 had stalled at 537. The
flow's diode repair after that route (2,581 diodes on 1,444 nets) makes
the router start again from 133,350 markers, which does not end within a
session; the first route was therefore run again without the repair, to
leave a routed database for the ECO stage and sign-off. That route again ended with one marker after 24 iterations, but the machine stopped while the flow wrote its final report, so run station_28 left no GDS, timing views or sign-off run.

Runs top_29 to top_31 found why the `ring_clk` pin drove 2 mm: the tree
builder moves the driver of each root net that it is given to the centre
of that tree's sinks, so the pin buffer now drives a second buffer that
is the root, and stays beside the pin. Early port registers are put
behind delay cells chosen by timing, at both levels (top: worst distance
from the mean 0.687 to 0.297 ns on placement parasitics). A third attempt
at the top's diode repair after global routing placed 13,061 diodes for
2,548 violations and stopped on congestion (run top_30); it stays left
out.
On run top_31's global route the `ring_clk` port's slew fell from 1.360
to 0.090 ns (flow estimate); its detailed route, on five threads beside
the partition's, was stopped at 852 markers after iteration 13, so the
top's sign-off figures stayed those of run top_27 until run top_32. One
of the select registers' clock delay cells drove two registers 660 um
apart with a slew of 4.47 ns there, so they are now grouped by leaf and
150 um square.

The table gives each target against its latest measured figure. Rows
that the project's own scripts measure (`make own-checks`, `make checks`)
were not run again on runs station_29 and top_32 and still name runs
station_25 and top_26.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass at the partition and the top; the runs took 70 s in all against the bench's 40 s setting, which the sign-off command notes as slowing gate simulation and mutants | RTL 22eb605 with testbench c64a8d2 (CI dry run at c64a8d2) | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | RTL ddb5918 (`bench`) | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | RTL ddb5918 (`bench`) | closed |
| Line and branch coverage | 90% | 100% / 99.39% partition, 100% / 99.32% top | RTL 22eb605 (`coverage`, CI dry run at c64a8d2) | closed |
| Mutants caught, top draw, all / control | 85% / 70% | 90% / 95% (27 of 30, 19 of 20); the four survivors and their reasons are in the run record "Function run: mutants and coverage" | RTL 22eb605 (`mutants`, CI dry run at c64a8d2) | closed |
| Mutants caught, partition draw, all / control | 85% / 70% | 93% / 90% (28 of 30, 18 of 20); both control survivors lie in the partition's ring node, which the top-level bench cannot reach (run record station_29) | RTL 22eb605 (`mutants`, station_29 sign-off) | closed |
| Logic cells per station | ceiling 48,000 (about 16,000 planned) | 49,869 (50,939 synthesized) | station_29 (`size`) | open |
| Partition starting utilization | 50% | 30% for the present RTL; at 50% the global route overflows by 69,349 | station_25, station_21 | open |
| Partition setup WNS, ss_100C_1v60 | 0 | -0.278 ns (6 of 16,494 endpoints, builder `stage_3_cell` into `stage_4_found`) | station_29 (`slack`) | open |
| Partition hold WNS, ff_n40C_1v95 | 0 | -0.039 ns (29 endpoints, `tpl_row` into the template port; -0.041 ns in shift) | station_29 (`slack`) | open |
| Partition global route overflow | 0 | 0 with the builder's crossbar widened in global placement (773 in run station_25) | station_28, station_29 | closed |
| Partition router markers / DRC / LVS shorts | 0 / 0 / 0 | 10 / 3 / 4 in the builder (488 / 140 / 37 in run station_25) | station_29 (`routing`, `drc`, `lvs`) | open |
| Partition antenna violations | 0 | 1,616 nets (no diode repair runs) | station_29 (`antenna`) | open |
| Partition slew / capacitance pins over the limit, ss_100C_1v60 | 0 / 0 | 11 / 2 | station_29 (`electrical`) | open |
| Partition port skew, `clk`, ss_100C_1v60 | 0.3 ns | 0.867 ns, 37 of 392 port registers (`u_hit_input/port_data` late) | station_29 (`clocks`) | open |
| Partition clock slew, tt_025C_1v80 | 150 ps | 904 ps on 65 of 8,142 pins, behind the port-register delay cells | station_29 (`clocks`) | open |
| Top antenna violations | 0 | 1,701 nets (no diode repair) | top_32 (`antenna`) | open |
| Top supply grid | every pin connected | 424 pins and shapes cut off from VSS in the pin island | top_32 (`grid`) | open |
| Top slew / capacitance pins over the limit, ss_100C_1v60 | 0 / 0 | 180 / 163 (the partitions' `seg_data` outputs over 0.1 pF) | top_32 (`electrical`) | open |
| Top setup WNS, ss_100C_1v60 | 0 | -0.881 ns on 13 endpoints (mirror filter into the ranker) | top_32 (`slack`) | open |
| Top hold WNS, both modes | 0 | -0.447 ns (tt), -0.396 ns (ff) from `win_bx` into the partitions, on the placed abstract; +0.044 ns on the routed views in run top_27 | top_32 (`slack`) | open |
| Top global route overflow | 0 | 994 (met5 510, met4 410, met2 73), at the segment nets and SRAM row 2's top edge (622 in run top_26) | top_32 | open |
| Top router markers / DRC / LVS shorts | 0 / 0 / 0 | 242 (45 shorts) / 50 KLayout markers in the top (44 m5.2 at the segment nets, the rest at SRAM row 2 and the ranker) / 10 | top_32 (`routing`, `drc`, `lvs`) | open |
| Top port skew, `clk`, ss_100C_1v60 | 0.5 ns (1.2 ns in shift) | 0.561 ns, 3 of 172 port registers | top_32 (`clocks`) | open |
| Top clock slew, tt_025C_1v80 | 150 ps | 554 ps (25 of 2,543 pins) | top_32 (`clocks`) | open |
| Top mid-height cut | crossing nets at most 80% of usable tracks | 754 of 3,460 (22%) | top_11 (`make top-check`) | closed |
| H-tree legs on met4 and met5 | no leg below met4 beyond pin access | 3 of 11 legs with 63 to 91 um below met4 | top_26 (`make top-check`) | open |
| Tap arrival spread | 100 ps | 293 ps (ss), 140 ps (tt), 90 ps (ff); 11 ps (ss) on station_18 and top_19 | `make own-checks` on station_25 and top_26 | open |
| Insertion delay to any flop or SRAM | 6.0 ns | 9.614 ns (ss), 5.272 ns (tt), 3.429 ns (ff) | `make own-checks` on station_25 and top_26 | open |
| Skew across main-clock flops | 0.8 ns | 5.197 ns (ss), 2.854 ns (tt), 1.829 ns (ff), over 35,092 flops and 16 SRAM clock pins | `make own-checks` on station_25 and top_26 | open |
| Scan shift through every chain | all chains shift, no SRAM chip select active | 4 partition chains and 20 top chains shift, all 16 chip selects of the 8 SRAMs off during shift | `make checks` on station_25 and top_26 | closed |
| Four-state reset, no unknown control output | none | none at either level | `make check-fourstate` on station_25 and top_26 | closed |
| Hold buffers | under 8% of cell area | 0.64% partition (499 cells), 2.83% top (629 cells) | `make own-checks` on station_25 and top_26 | closed |
| Flat timing, setup ss, hold ss and ff | 0 | setup -0.465 ns inside the top (`bc0` into the crossing counter), -0.212 ns inside a partition, resets now +6.9 ns or more; hold -0.712 ns (ss) and -0.392 ns (ff) from the top's `win_bx` into the partitions | `make own-checks` on station_25 and top_26 (flat timing only) | open |
| Static IR drop, top / partition | 2% / 1% | 0.488% / 0.023% | top_26 / station_25 (`ir`) | closed |
| Static IR drop, both levels summed | 3% a rail | 0.511% on VDD (estimate: 8 mW per SRAM) | `make own-checks` on station_25 and top_26 | closed |
| Die area, partition / top | 1,117,300 / 8,363,100 um2 | 2,035,152 / 13,012,065 um2 (30% outline) | station_25 / top_26 (`goals`) | open |
| Sign-off (`signoff run`) | SIGNOFF PASS | partition FAIL (19 checks pass; the record of run station_18 fails, the rest listed); top FAIL (19 pass; grid and IR drop fail on the pin island's VSS, record fails, the rest listed) | station_29, top_32 | open |

The project's own checks (`make own-checks`, `make checks`) were run on
the pair of runs station_25 and top_26, one target at a time (flat
timing, clocks, hold buffers, utilization, IR drop, scan and four-state
reset); the floorplan check's utilization row fails at 30%, as listed.
The top of that pair was balanced against the placed partition's
abstract, whose clock reached the flops 0.84 ns earlier than the routed
view's, which adds to its insertion delay and skew (8.776 ns and 4.417 ns
at ss on the pair station_18 and top_19). The tap spread of 293 ps at ss
(11 ps on that pair) has not been traced to its cause.
The static drop check adds the partition's worst
drop to the top's on each rail, an estimate because the top's power counts
8 mW for each SRAM, whose only view is typical. The clock budget that the
insertion delay and skew must meet is in the floorplan document (section
9.1).

## RTL freeze

The RTL was frozen at commit ddb5918 and last changed at commit 22eb605,
by three mends that failing tests asked for: the command channel's reply
word has no reset, so a reply that the ring end has already announced
survives `rst_n`; the late range of a hit classified beside a successor
close includes the wrapped distance -3,563; and a ring node starts a
frame only at a byte that follows a cycle with `ring_in_frame` low out
of reset, and forwards nothing of a frame whose start it missed. The
tests that found them are in the `resets`, `wrap` and `reset_ring` runs.
Against the first freeze (eaa4b6d) the ddb5918 freeze held three changes: each slot keeps its
own best and second bin, so the winner takes 110 bits instead of 2,632,
and both chip selects of every SRAM are held inactive while `scan_en` or
`test_mode` is high (design review F1, F6 and section 5; commit d000f96);
and the hit buffer registers the entries that a flush drops and counts
them a cycle later (commit ddb5918), because run station_23 missed setup
by 1.3 to 1.5 ns on the count over forty entries into the discarded
counter. The discarded counter therefore takes a flush one cycle later
(Rapakivi-SPC Interface and Register Manual, section 6.4). The testbench,
coverage and mutants passed on it (27 of 30 mutants at the top, 28 of 30
at the partition; runs/function_mutants), and pass on 22eb605 (table
above). Two changes of the candidate
search were judged at global route and not taken (runs station_20 and
station_22). After the freeze an RTL change needs a reason from a report,
a review or a failing test.

At the specification's 50% this netlist's outline (`make
station-outline-freeze`, floorplan document section 2.1) is a partition
of 911.72 x 1,343.68 um (1.225 mm2) in a die of 3,273.00 x 2,726.80 um
(8.925 mm2), larger than the first freeze's 859.28 x 1,300.16 um and
8.363 mm2, and it overflows global routing by 69,349 there (run
station_21). The partition is therefore laid out at 30%, where the
netlist routes globally with no overflow (trial r30): 1,251.20 x
1,626.56 um (2.035 mm2) in a die of 3,951.96 x 3,292.56 um (13.012 mm2).
The layouts of record so far are of the first freeze at 25% (runs
station_18 and top_19).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the top and the lock, design, bench and coverage checks on the
partition, takes the partition through global placement with the
floorplan and scan checks, and runs the early constraint checks of both
levels. CI places the partition without the timing- and routability-driven
iterations, in `build/ci/spc_station`, since its checks read only the
floorplan, pins, scan chains and constraints: the step took 3.7 minutes
instead of 22, and the top's function checks (about 19 minutes on eight
threads) now set CI's length. Other targets:

| Target | What it does |
|---|---|
| `make test` | the testbench through `signoff run --only lock,design,bench` |
| `make station-place`, `station-grt`, `station-route`, `station-final`, `station-views` | partition flow stage by stage, to GDS and its abstract and timing views |
| `make station-eco` | a scripted ECO round on a copy of the routed partition, in `build/spc_station/eco` (not in the sign-off chain, see below) |
| `make station-unit-map` | the placed partition's cells coloured by unit, with the router's markers where a route has run, in `build/spc_station/unit_map.png` |
| `make station-outline-freeze` | the partition outline at the specification's 50% for the frozen netlist (floorplan document, section 2.1) |
| `make top-outline` | the die and core that the top's floorplan stage takes from the partition abstract in use, with no stage started |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow stages (needs the partition's views) |
| `make views RUN=station_NN/top_NN` (also `make`) | both levels to GDS, then the hand-off views of the sign-off runs in `build/views` |
| `make views-files`, `views-fails` | the hand-off views alone, from the folders that `VIEWS_*` name; the same on a stand-in run that must fail |
| `make eco-tree`, `eco-tree-fails` | a copy of `ECO_BASE` with `eco/*.patch` applied, in `build/eco/tree`; a stale patch that must stop it |
| `make signoff` | both levels to GDS, `signoff run` at each level, the hand-off views of those runs, the project's own checks, `make checks`, the top's floorplan and H-tree layer checks, and the failure case of each check |
| `make own-checks` | flat timing across both levels, clock figures, hold-buffer area, utilization and channels, static drop of both levels summed, from the sign-off runs' outputs |
| `make checks` | scan shift through every chain of both levels, with every SRAM chip select off while `scan_en` is high, and the four-state reset simulation |

Each flow stage writes its database under `build/` and is redone only when
the content of its inputs changes. `build/` may be a link to a cache folder.

`make station-eco` runs a scripted ECO round (`flow/common/eco.tcl`) on a
copy of the routed partition in `build/spc_station/eco`: sign-off first
extracts the routed layout (`--only parasitics`, into
`build/signoff/spc_station_routed`), the round reads that extraction at the
slow and fast corners, repairs slew and capacitance, then setup and hold,
legalizes the new and changed cells with the others locked, destroys the
wires of the nets whose pins changed and of their neighbours, and writes the
incremental global route; the flow's own detailed route, fill, final report
and GDS follow there. On run station_18 the round's repairs took setup from
-0.119 to +0.011 ns and the slew and load pins from 90 and 9 to 17 and 1,
but the detailed route stopped on register reset pins without access point
(DRT-1231), on nets the round had not touched, both in the repair's session
and in a session of its own. The ECO stage is therefore not in the
sign-off chain yet (open items).

## Hand-off views

`make views RUN=station_NN/top_NN` builds both levels and then writes the
views that chip integration takes into `build/views`. It reads the sign-off
runs in `build/signoff/spc_station` and `build/signoff/spc_top`, so
`make signoff` must have finished first. The list of files is in the
integration notes (section 8). `MANIFEST` names the run, the commit and
whether the tree was clean, and gives every file's size, sha256 and
source. The script stops on a missing input, on a database that the
sign-off did not judge, on a partition abstract without antenna values on
its inputs, and on a top whose sign-off read another partition than the
one handed off, unless `VIEWS_MIXED=1` is given. `make views-files` does
the same on existing results and starts no flow stage, for example on runs
station_18 and top_17:

    make views-files RUN=station_18/top_17 VIEWS_MIXED=1 \
      VIEWS_STATION_RESULTS=<partition build>/results VIEWS_STATION_VIEWS=<partition build>/views \
      VIEWS_STATION_SIGNOFF=<partition sign-off> \
      VIEWS_TOP_RESULTS=<top build>/results VIEWS_TOP_SIGNOFF=<top sign-off>

## ECO changes

A change after the release is made as an ECO on the frozen design, the
routed databases and commit that `build/views/MANIFEST` names, and never by
a new flow run. It consists of up to three parts in `eco/`:

- an OpenROAD script that edits a copy of the frozen routed database of
  the changed level, in incremental global and detailed routing, with the
  unchanged cells locked,
- any RTL, testbench or constraint change as a patch against the frozen
  commit, which `make eco-tree ECO_BASE=<commit>` applies in name order to
  a copy of the repository in `build/eco/tree` (a patch that does not
  apply stops it, and with no patch the copy equals the commit),
- a sign-off configuration of its own, named as the level, which includes
  the same limits file and adds a `[frozen]` table whose start is the
  frozen database, run with a fresh `--out` folder.

`eco/README.md` gives the steps and an example configuration.

## Required tools

- `signoff`, the installed sign-off command. It is the project's sign-off,
  and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
  `read_slang`, Verilator, Icarus Verilog and KLayout.
- The sky130A PDK under `$PDK_ROOT`, with `sky130_fd_sc_hd` and
  `sky130_sram_macros`.

## Documents

The documents are in `doc/`, the run records in `runs/`.

| Document | Contents |
|---|---|
| Rapakivi-SPC Specification | structure, pipeline, clocks, resets, floorplan and power plan |
| Rapakivi-SPC Interface and Register Manual | ports, formats, registers and every rule verification needs |
| Rapakivi-SPC Design Review | review findings with their fixes and covering tests |
| Rapakivi-SPC Partition Budgets | partition port budgets for all four placements |
| Rapakivi-SPC Floorplan | outlines, channels, SRAM grid, track counts, power grid, H-tree |
| Rapakivi-SPC Integration Notes | what the chip must provide at the block's pins, and the hand-off views |

## Open items

Every open item also stands in `signoff/pending` with its figure.

- **50% starting utilization.** At its 50% outline the first freeze
  wants 808,025 of 761,026 gcell tracks; the hit buffer and candidate
  builder carry 57% of the wire (run station_19). Three changes at the
  units that carry the wire were reviewed and judged there: the slots'
  best pair (usage 106% to 100%, taken, run station_21), a bit-serial
  candidate search (no gain, run station_20) and layer summaries with
  tournament trees (usage 101%, 5 ns short of setup, run station_22). None
  brings the demand under the resource, so the partition is laid out at
  30%, where the present netlist routes globally with no overflow (trial
  r30). The die-area goals of the specification's lock stand open with it.
- **The top's pin island has no VSS.** The rows kept at the west end of
  the west partition channel for the ring and reset pin buffers (commit
  64d0174) get VDD but no VSS from the grid: 374 cells there, the
  `ring_clk` pin buffer among them, are unpowered in run top_32. The
  flow's final report stops on it (PSM-0069) and sign-off's grid check
  fails. Run top_32 reached sign-off only with that report's drop analysis
  left out on the command line. The grid must reach those rows (straps or
  a connection across the channel) before the next top run.
- **The partition's route and its diode repair.** With the builder's
  crossbar widened in global placement the partition routes globally with
  no overflow and its detailed route ends with 1 to 10 markers (runs
  station_28 and station_29); the corner of run station_25 is gone. The
  flow's diode repair after the detailed route restarts the router from
  133,350 markers (run station_28), so it is left out and the partition's
  antennas stay open (1,616 nets in run station_29) until the repair is
  made cheaper (the ECO stage's rounds, or diodes placed before the first
  route). The netlist is also over the cell ceiling (49,869 against
  48,000).
- **Port-register delay cells.** On run station_29 the cells that
  `port_register_skew.tcl` puts before early port registers made port
  skew (0.867 ns) and clock slew (904 ps) worse: one left its registers
  0.886 ns late and one drives 186 fF. The choice must weigh the cell's
  load and the routed clock's latency.
- **Mutants in the partition's ring node.** The partition's draw leaves
  two control survivors in its own ring node (the frame-start guard and
  `position <= 6` in `at_data`). The testbench drives the partition only
  through the top, whose node drops every frame that starts while the
  nodes leave reset, so no station node sees a frame begin inside its
  release. A bench of the partition alone would reach the guard.
- **The top's segment nets.** The 162 segment nets leave on met5 over the
  south-east partition; where two want one track they jog on met4
  through the partition's obstruction and straps, because the strip
  beside the column (about 185 um) also carries the template rows and
  leaves them no room to change track there. 155 of run top_26's 163
  violations are on them. Pins on the north edge (trial top_25) moved the
  crowding to the top of region C23 and did worse. The top has no diode
  repair after global routing, because its diodes beside SRAM row 2
  multiplied the markers (run top_14, trial x3) and, tried a third time,
  13,061 diodes stopped the incremental route on congestion (run top_30),
  so 1,659 nets break the antenna rule (run top_26). Runs top_29 to top_31
  also routed globally with 1,074 to 1,218 overflow, most of it at SRAM
  row 2's top edge, against 725 in run top_27, which carried a route
  adjustment trial; the difference is not traced.
- **Clock insertion delay and skew.** 8.776 ns against 6.0 ns and 4.417 ns
  against 0.8 ns at ss_100C_1v60 (runs station_18 and top_19): the taps
  arrive at 4.25 ns and the partition's flops up to 4.52 ns later. The
  budget (floorplan document, section 9.1) asks for 2.6 ns to the taps and
  2.2 to 2.8 ns in the partition; fewer H stages failed on slew (trial h1)
  and the tree builder's clustering settings moved the partition's mean by
  0.12 ns at most (trials cts A to C). Two H-tree legs still leave met4 for
  60 um each. Clock slew is over 150 ps at both levels.
- **Timing.** The partition misses setup by 0.278 ns on 6 builder
  endpoints and hold by 0.039 ns on 29 template-row inputs (run
  station_29); the top misses setup by 0.881 ns in the mirror filter, and
  hold by up to 0.447 ns at the partitions' inputs, because it was built on
  the placed partition's abstract (run top_32, as top_26). Built in
  sequence, as `make signoff` builds it, the top is balanced against the
  routed views and met hold (run top_27); the mended RTL has not been run
  that way.
- **No placement plan for the partition's units** (design review F5).
- **The ECO stage is not in the sign-off chain.** `make station-eco`
  repairs the routed partition against sign-off's extraction (run
  station_18: setup -0.119 to +0.011 ns, slew and load pins 90/9 to 17/1),
  but its detailed route stops on register reset pins without access point
  (DRT-1231) on nets it did not touch, in the repair's session and in one
  of its own; destroying each such net's wires and routing again found the
  next such pin three times running and left 24,000 markers. Destroying
  every signal wire and routing again from the guides is the next attempt;
  on this partition that is a whole detailed route (about 80 minutes).
- **Scan and test.** After a scan test the template sets must be loaded
  again, because capture cycles run the logic. The SRAM chip selects are
  held off during shift in the present RTL (run top_26's netlist).