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

![Routed top level: four partitions around the SRAM column](runs/top_17_routing.png)

The picture shows the routed top level of run top_17, with the router's
last markers in white, drawn by the flow's final report. The routed
partition of run station_18 is in `runs/station_18_routing.png`.

## Status

The design is **not signed off**. Both levels are routed to the end and
have a GDS at full size, and the sign-off command has judged every check
of both levels in both modes. The RTL is frozen at commit eaa4b6d (see
below).

The partition of run station_18 is built from the frozen RTL with wire
parasitics calibrated to the sign-off extraction, clock wire buffers on
the leaf nets of the tree and a second diode repair after its detailed
route. It routes to no marker and is DRC and LVS clean at 25% starting
utilization (against the specification's 50%), and signs off OPEN with
24 checks passing: setup -0.119 ns on 2 endpoints, 47 antenna nets, 90
slew and 9 load pins at ss_100C_1v60, one port register 0.520 ns from
the mean against 0.3 ns and 288 ps of clock slew. Run station_16, the
same netlist with the earlier flow, missed setup by 0.865 ns on 928
endpoints with 282 antenna nets and 907 slew pins.

The top of run top_17 is built on the views of run station_16: 154
router markers, 12 LVS shorts, 32 DRC markers, setup -0.424 ns and a
shift-mode hold miss of 0.057 ns (SIGNOFF OPEN, 22 checks pass). No top
has been built on the views of runs station_17 or station_18. The table gives each
target against its latest measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass at the partition and the top | station_18 and top_17 (sign-off `bench`) | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | station_18 (`bench`) | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | station_18 (`bench`) | closed |
| Line and branch coverage | 90% | 99.3% / 98.4% partition, 99.5% / 98.6% top | station_18, top_17 (`coverage`) | closed |
| Mutants caught, top draw, all / control | 85% / 70% | 97% / 95% (29 of 30, 19 of 20; the two survivors are unreachable) | top_17 (`mutants`), function_mutants | closed |
| Mutants caught, partition draw, all / control | 85% / 70% | 97% / 85% (29 of 30, 17 of 20) | station_18 (`mutants`), function_mutants | closed |
| Logic cells per station | ceiling 48,000 (about 16,000 planned) | 44,621 | station_18 (`size`) | closed |
| Partition starting utilization | 50% | 25.0% (the frozen netlist keeps 7,679 overflow at 33%) | station_18, trial v33 | open |
| Partition setup WNS, ss_100C_1v60 | 0 | -0.119 ns (2 of 14,603 endpoints), after -0.411 ns at the calibrated global-route repair; -0.865 ns on 928 endpoints in run station_16 | station_18 (`slack`) | open |
| Partition hold WNS, ff_n40C_1v95 | 0 | +0.024 ns | station_18 (`slack`) | closed |
| Partition global route overflow | 0 | 0 | station_18 | closed |
| Partition router markers / DRC / LVS shorts | 0 / 0 / 0 | 0 / 0 / 0 | station_18 (`routing`, `drc`, `lvs`) | closed |
| Partition antenna violations | 0 | 47 nets (8,840 diodes after global routing, 403 after the first detailed route; 282 in run station_16) | station_18 (`antenna`) | open |
| Partition slew / capacitance pins over the limit, ss_100C_1v60 | 0 / 0 | 90 / 9, none at tt or ff (907 / 121 in run station_16) | station_18 (`electrical`) | open |
| Partition port skew, `clk`, ss_100C_1v60 | 0.3 ns | 0.520 ns, 1 of 390 port registers (0.446 ns, 2 registers in run station_16) | station_18 (`clocks`) | open |
| Partition clock slew, tt_025C_1v80 | 150 ps | 288 ps on 372 of 7,207 pins (492 ps on 2,568 in run station_16) | station_18 (`clocks`) | open |
| Top antenna violations | 0 | 1,685 nets (no diode repair at the top; 87 with diodes at global route in run top_14, but ten times the router markers) | top_17 (`antenna`), top_14 trial x3 | open |
| Top slew / capacitance pins over the limit, ss_100C_1v60 | 0 / 0 | 876 / 9 (7 SRAM `dout1` outputs, 204 in run top_14) | top_17 (`electrical`) | open |
| Top setup WNS, ss_100C_1v60 | 0 | -0.424 ns (9 endpoints, mirror filter into the ranker's select); hold -0.057 ns in shift mode (ff_n40C_1v95, `ring_in_data[5]`) | top_17 (`slack`) | open |
| Top global route overflow | 0 | 304 (227 on met4, over the south-east partition and beside SRAM row 2) | top_17 | open |
| Top router markers / DRC / LVS shorts | 0 / 0 / 0 | 171 rule faults and 39 shorts (154 by the router) / 32 / 12 | top_17 (`routing`, `drc`, `lvs`) | open |
| Top port skew, `clk`, every corner | 0.5 ns (1.2 ns in shift) | 0.461 ns (ss), 0.250 ns (tt), 0.149 ns (ff); shift 1.114 ns | top_17 (`clocks`) | closed |
| Top clock slew, tt_025C_1v80 | 150 ps | 543 ps (469 of 2,542 pins, capture clocks) | top_17 (`clocks`) | open |
| Top mid-height cut | crossing nets at most 80% of usable tracks | 754 of 3,460 (22%) | top_11 (`make top-check`) | closed |
| Tap arrival spread | 100 ps | 44 ps (ss), 20 ps (tt), 11 ps (ff) | `make own-checks` on station_16 and top_17 | closed |
| Insertion delay to any flop or SRAM | 6.0 ns | 8.503 ns (ss), 3.108 ns (ff) | `make own-checks` on station_16 and top_17 | open |
| Skew across main-clock flops | 0.8 ns | 4.226 ns (ss), 1.611 ns (ff) | `make own-checks` on station_16 and top_17 | open |
| Scan shift through every chain | all chains shift | 4 partition chains and 20 top chains shift | `make checks` on station_16 and top_17 | closed |
| Four-state reset, no unknown control output | none | none at either level | `make checks` on station_16 and top_17 | closed |
| Hold buffers | under 8% of cell area | 0.43% partition, 3.74% top | `make own-checks` on station_16 and top_17 | closed |
| Flat timing, setup ss, hold ss and ff | 0 | setup -0.865 ns (inside the partition) and -0.424 ns (inside the top); hold -0.037 ns (ff) at the output `seg_data[158]`; across the boundary setup -0.141 ns (`rst_n` into a partition's ring synchronizer), hold met (+0.031 ns, ff) | `make own-checks` on station_16 and top_17 | open |
| Static IR drop, top / partition | 2% / 1% | 0.60% / 0.015% | top_17 / station_18 (`ir`) | closed |
| Static IR drop, both levels summed | 3% a rail | 0.611% VDD, 0.581% VSS (estimate: 8 mW per SRAM) | `make own-checks` on station_18 and top_17 | closed |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN (partition, 24 checks pass; top, 22 checks pass) | station_18, top_17 | open |

The project's own checks (`make own-checks`, `make checks`) were run on the
layouts of runs station_16 and top_17, the last pair of levels built on
each other; the partitions of runs station_17 and station_18 have no top
built on their views. In flat timing the output budgets count from the mean clock
arrival of all flops of both levels, which lies later than that of the
top's own flops, so the top's outputs read up to 0.037 ns short of hold
there (`seg_data[158]`, ff_n40C_1v95) while the top's own sign-off meets
hold at its outputs. The static drop check adds the partition's worst drop
to the top's on each rail. On the sign-off runs of station_18 and top_17 it
reads 0.611% on VDD and 0.581% on VSS against the specification's 3%, an
estimate because the top's power counts 8 mW for each SRAM, whose only
view is typical, and the top's sign-off read the partition of run
station_16.

## RTL freeze

The RTL is frozen at commit d000f96, the last change to `rtl/`. Against
the first freeze (eaa4b6d) it holds two changes from the review of the
first full pass (design review F1, F6 and section 5): each slot keeps its
own best and second bin, so the winner takes 110 bits instead of 2,632,
and both chip selects of every SRAM are held inactive while `scan_en` or
`test_mode` is high. The testbench, coverage and mutants pass on it (28 of
30 mutants at the partition, 27 of 30 at the top; runs/function_mutants).
Two changes of the candidate search were judged at global route and not
taken (runs station_20 and station_22). After the freeze an RTL change
needs a reason from a report, a review or a failing test.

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
levels. Other targets:

| Target | What it does |
|---|---|
| `make test` | the testbench through `signoff run --only lock,design,bench` |
| `make station-place`, `station-grt`, `station-route`, `station-final`, `station-views` | partition flow stage by stage, to GDS and its abstract and timing views |
| `make station-outline-freeze` | the partition outline at the specification's 50% for the frozen netlist (floorplan document, section 2.1) |
| `make top-outline` | the die and core that the top's floorplan stage takes from the partition abstract in use, with no stage started |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow stages (needs the partition's views) |
| `make views RUN=station_NN/top_NN` (also `make`) | both levels to GDS, then the hand-off views of the sign-off runs in `build/views` |
| `make views-files`, `views-fails` | the hand-off views alone, from the folders that `VIEWS_*` name; the same on a stand-in run that must fail |
| `make eco-tree`, `eco-tree-fails` | a copy of `ECO_BASE` with `eco/*.patch` applied, in `build/eco/tree`; a stale patch that must stop it |
| `make signoff` | both levels to GDS, `signoff run` at each level, the project's own checks and `make checks` |
| `make own-checks` | flat timing across both levels, clock figures, hold-buffer area, utilization and channels, static drop of both levels summed, from the sign-off runs' outputs |
| `make checks` | scan shift through every chain of both levels, with every SRAM chip select off while `scan_en` is high, and the four-state reset simulation |

Each flow stage writes its database under `build/` and is redone only when
the content of its inputs changes. `build/` may be a link to a cache folder.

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

- **The top's last markers sit on the highest segment nets and beside
  SRAM row 2.** Run top_17 routes to the end in 65 minutes with twelve
  threads and keeps 154 router markers: 86 on the nets of the segment
  pins `seg_data[146]` to `seg_data[158]`, which jog south over the
  south-east partition on met4 and met5 where the global route keeps its
  overflow, and 64 beside the top edge of SRAM row 2, where the mirror
  filter and the ranker gather. Putting every segment pin below the
  partition's pin group raised the overflow to 1,302 (run top_14, trial
  x1), so the pins stay spread and the cause in the strip is not yet
  removed. The LVS shorts (12) and most DRC markers (32) sit at the same
  places.
- **The top has no diode repair.** Run in a session of its own after the
  global route, the repair places 18,820 diodes and leaves 87 nets over
  the ratio, but the detailed route then kept 10,581 markers after eight
  iterations against 976 without them, around the ranker (run top_14,
  trial x3). 1,685 nets break the antenna rule (run top_17).
- **Partition setup and clock tree.** Calibrating the flow's wire
  capacitance to the sign-off extraction and buffering long clock wires
  on the leaf nets of the tree took the partition from 928 setup misses
  (-0.865 ns) to two in the candidate builder (-0.119 ns), and the clock
  slew pins from 2,568 to 372 (run station_18). Buffering every clock
  wire, the trunk too, had unbalanced the tree (0.601 ns of port skew and
  -1.311 ns, run station_17). One port register stands 0.520 ns from the
  mean, and 372 clock pins still slew over 150 ps.
- **Partition antennas and slew after the second route.** The diode
  repair after the detailed route took the antenna nets from 282 to 47,
  but in run station_17 its diodes and the second route loaded nets that
  the repair after global routing had sized (a `buf_2` at 348 fF with 16
  diodes). In run station_18 90 pins slew over their limit at
  ss_100C_1v60, worst 1.794 ns on a net with diodes, and 9 are over their
  load. Those nets need a repair before the second route. The
  second route starts from about 31,000 markers, not from nothing, and
  ends clean after 15 iterations.
- **No timing repair on the routed database.** With the other nets held
  fixed a repair round ended worse than it started (trial station_12), so
  repairs happen before the detailed route.
- **The partition routes only at 25% starting utilization** against the
  specification's 50% (design review C9). The frozen netlist asks for
  1.00 million of the 1.19 million met1 to met4 tracks at 33% and keeps
  7,679 overflow (trial v33), as the older netlists did at 33% to 50%. The
  die built at 25% is 13.883 mm2 against 8.363 mm2 for the 50% outline.
- **Clock insertion delay and skew across both levels** exceed their
  limits: 8.503 ns against 6.0 ns and 4.226 ns against 0.8 ns at
  ss_100C_1v60 (design review C3). The partitions' tap spread is met
  (44 ps). Clock slew is over 150 ps at tt_025C_1v80 at both levels, at
  the top on the capture clocks (543 ps).
- **Top setup, hold and slew.** Nine select paths from the mirror filter
  into the ranker miss by up to 0.424 ns behind the select registers'
  clock delay cell, and in shift mode `ring_in_data[5]` reaches the top
  ring node 0.057 ns early at ff_n40C_1v95 (run top_17), since the flow's
  constraints false-path the ring inputs to `clk` and so never repair
  hold on them. 876 pins slew
  over their limit at ss_100C_1v60, on the mirror filter's and the
  ranker's long nets, and seven SRAM `dout1` outputs stay over their
  27.56 fF load (204 in run top_14, before the `dout0` buffers).
- **The top keeps the platform's wire parasitics.** Its extracted
  capacitance reads a median 1.18 times the estimate at ss_100C_1v60, as
  the partition's does, but with the calibrated values its repair after
  global routing read -2.267 ns on the reset paths from `rst_n` and kept
  491 overflow (trial top_18, stopped before its detailed route).
- **Two mutants of the top draw survive**, a swapped SRAM pair in the
  top ring's pending address and a dispatch search step that no legal
  input reaches (`runs/function_mutants.rst`).
- **The partition was shaped for the plan's 1,319.56 um column**, so the
  die is 1.239 times wider than tall with the present 1,449.56 um column.
- **During scan shift the SRAM chip selects are driven by scanned flops**,
  so shift can read and write the SRAMs. The template sets must be loaded
  again after a scan test.
