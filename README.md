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

![Routed top level: four partitions around the SRAM column](runs/spc_top_route.png)

The picture shows the routed top level of run top_13, with the router's
last markers in white, drawn by the flow's final report. The routed
partition of run station_09 is in `runs/spc_station_route.png`.

## Status

The design is **not signed off**. Both levels are routed to the end and
have a GDS at full size, and the sign-off command has judged every check
of both levels in both modes. The top of run top_13 ends its 20 detailed-
route iterations with 123 markers, has 7 LVS shorts and 26 DRC markers of
its own, and misses setup by 0.385 ns with hold met at every corner at
its own level (SIGNOFF OPEN, 22 checks pass). The partition of run station_09 routes at
25% starting utilization against the specification's 50% and misses setup
by 1.644 ns (SIGNOFF OPEN, 21 checks pass). The partition's RTL at the
head of the repository is newer than run station_09: it shortens the
failing paths without adding wire, and took setup after the global-route
repair from -0.738 to -0.116 ns with 1.4% less placed wire (run
station_13), but it has not been routed. The figures below that name
station_09 are those of the older RTL. The table gives each target
against its latest measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass at the partition and the top | station_13 (sign-off `bench`), top_13 | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | station_13 (`bench`) | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | station_13 (`bench`) | closed |
| Line and branch coverage | 90% | 99.3% / 98.4% partition, 99.5% / 98.5% top | station_13, top_13 (`coverage`) | closed |
| Mutants caught, top draw, all / control | 85% / 70% | 90% / 80% (27 of 30, 16 of 20) | top_13 (`mutants`) | closed |
| Mutants caught, partition draw, all / control | 85% / 70% | 97% / 85% (29 of 30, 17 of 20) | station_13 (`mutants`), function_mutants | closed |
| Logic cells per station | ceiling 48,000 (about 16,000 planned) | 45,393 | station_07, station_09 (`size`) | closed |
| Partition starting utilization | 50% | 25.0% (50%, 40%, 33% overflow in global routing) | station_09, station_10 | open |
| Partition setup WNS, ss_100C_1v60 | 0 | -1.644 ns (1,311 endpoints) routed; -0.116 ns after the global-route repair with the present RTL | station_09 (`slack`), station_13 | open |
| Partition hold WNS, ff_n40C_1v95 | 0 | +0.018 ns | station_09 (`slack`) | closed |
| Partition global route overflow | 0 | 0 | station_09 | closed |
| Partition router markers / DRC / LVS shorts | 0 / 0 / 0 | 5 / 3 / 2 | station_09 | open |
| Partition antenna violations | 0 | 303 nets | station_09 (`antenna`) | open |
| Top antenna violations | 0 | 1,845 nets (no diode repair at the top) | top_13 (`antenna`) | open |
| Top slew / capacitance pins over the limit, ss_100C_1v60 | 0 / 0 | 796 / 197 | top_13 (`electrical`) | open |
| Top setup WNS, ss_100C_1v60 | 0 | -0.385 ns (19 endpoints, into the ranker; output `hit3_ready` -0.140 ns), hold +0.039 ns (ff_n40C_1v95) | top_13 (`slack`) | open |
| Top global route overflow | 0 | 215 (181 on met4 over the south-east partition) | top_13 | open |
| Top router markers / DRC / LVS shorts | 0 / 0 / 0 | 134 / 26 (and the partition's 3) / 7 | top_13 (`routing`, `drc`, `lvs`) | open |
| Top mid-height cut | crossing nets at most 80% of usable tracks | 754 of 3,460 (22%) | top_11 (`make top-check`) | closed |
| Tap arrival spread | 100 ps | 166 ps (ss), 85 ps (tt), 53 ps (ff) | `make own-checks` on station_09 and top_13 | open |
| Insertion delay to any flop or SRAM | 6.0 ns | 8.589 ns (ss), 3.119 ns (ff) | `make own-checks` on station_09 and top_13 | open |
| Skew across main-clock flops | 0.8 ns | 4.020 ns (ss), 1.551 ns (ff) | `make own-checks` on station_09 and top_13 | open |
| Scan shift through every chain | all chains shift | 4 partition chains and 20 top chains shift | `make checks` on station_09 and top_13 | closed |
| Four-state reset, no unknown control output | none | none at either level | `make checks` on station_09 and top_13 | closed |
| Hold buffers | under 8% of cell area | 0.40% partition, 3.39% top | `make own-checks` on station_09 and top_13 | closed |
| Flat timing, setup ss, hold ss and ff | 0 | setup -1.644 ns (inside the partition), hold -0.115 ns (ss) and -0.143 ns (ff) at the output `seg_valid[1]`; across the boundary setup -0.142 ns (`rst_n` into a partition's ring synchronizer) and hold -0.002 ns (ff, shift, ring) | `make own-checks` on station_09 and top_13 | open |
| Static IR drop, top / partition | 2% / 1% | 0.59% / 0.016% | top_13 / station_09 (`ir`) | closed |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN (partition, 21 checks pass; top, 22 checks pass) | station_09, top_13 | open |

The project's own checks (`make own-checks`, `make checks`) were run on the
layouts of runs station_09 and top_13. In flat timing the output budgets
count from the mean clock arrival of all flops of both levels, which lies
later than that of the top's own flops, so the top's outputs read up to
0.143 ns short of hold there while the top's own sign-off meets hold.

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow stages (needs the partition's views) |
| `make views` (also `make`) | both levels to GDS, then the hand-off views in `build/views` |
| `make signoff` | both levels to GDS, `signoff run` at each level, the project's own checks and `make checks` |
| `make own-checks` | flat timing across both levels, clock figures, hold-buffer area, utilization and channels, from the sign-off runs' outputs |
| `make checks` | scan shift through every chain of both levels and the four-state reset simulation |

Each flow stage writes its database under `build/` and is redone only when
the content of its inputs changes. `build/` may be a link to a cache folder.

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
| Rapakivi-SPC Integration Notes | what the chip must provide at the block's pins |

## Open items

Every open item also stands in `signoff/pending` with its figure.

- **The top's last markers sit on the highest segment nets.** The top
  routes to the end in under an hour, and 123 router markers remain
  (run top_13): shorts on met4 and met5 between the segment nets of the
  pins near y = 1,140 to 1,390 um and the south-east partition's met4
  obstructions and supply pins, where the global route keeps its 215
  overflow, and one net at the pins of SRAM 5. The segment pins near the
  partition channel need to move down or spread so that no net leaves its
  pin's gcell row over the partition.
- **The top has no diode repair.** Diodes beside the long nets of the SRAM
  column could not be legalized in its full rows (DPL-0036), and layer
  jumpers at global route left a database that the detailed router
  refused, so 1,845 nets break the antenna rule (runs top_12, top_13).
- **No repair on the routed database.** In this build the detailed router
  rips up every net of a routed database in its first pass, so a repair
  round costs a route from nothing, and with the other nets held fixed it
  ended worse than it started (trial station_12). Repairs must happen
  before the detailed route.
- **The partition routes only at 25% starting utilization** against the
  specification's 50% (design review C9). Its detailed route ends with 5
  markers, 2 shorts and 303 antenna nets (run station_09).
- **Partition timing.** The routed partition misses setup by 1.644 ns.
  The RTL now in the repository takes setup after the global-route repair
  to -0.116 ns with less wire (run station_13, design review C10), and
  must still be routed and signed off; the winner's bin select and the
  template slope broadcast are unchanged.
- **Clock trees and electrical limits.** Insertion delay, skew and the
  partitions' tap spread exceed their limits (figures in the table, design
  review C3). At the top, `u_bx_counter/bc0_sample` is clocked 1.89 ns
  before the mean of the port registers: the top's register tree reaches
  its flops at about 4.35 ns at ss_100C_1v60 and the partitions' flops
  arrive near 6.25 ns, and the H-tree script's delay stages (about
  0.95 ns each at ss_100C_1v60) are set to none. The capture clocks beside SRAM 4
  slew 767 ps, the SRAM outputs drive up to 70 fF against their view's
  27.56 fF, and the mirror filter's inputs from the partitions slew up to
  2.04 ns.
- **The partition was shaped for the plan's 1,319.56 um column**, so the
  die is 1.239 times wider than tall with the present 1,449.56 um column.
- **The RTL and the outline are not frozen**, so the die area is not yet a
  limit. Coverage runs in CI.
- **During scan shift the SRAM chip selects are driven by scanned flops**,
  so shift can read and write the SRAMs. The template sets must be loaded
  again after a scan test.
