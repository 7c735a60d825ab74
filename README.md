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

![Placed top level: four partitions around the SRAM column](runs/spc_top_place.png)

The picture shows the placed top level of run top_05 (commit 2b5a045). The
placed partition is in `runs/spc_station_place.png`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size, the testbench passes on the RTL, and the top has a clock tree
and a first global route. Routing, GDS and the full sign-off run have not
been reached. The table below gives each target against its latest
measured figure.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass | `make test`, 4ebe432 | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | bench `latency`, 4ebe432 | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | bench `workload`, 4ebe432 | closed |
| Line and branch coverage | 90% | pass | `signoff --only coverage`, fc1bfa7 and 5221fb7 | closed |
| Mutants caught, all / control | 85% / 70% | 26 of 30 (87%) / 15 of 20 (75%) | `signoff --only mutants`, 4ebe432 (function_mutants) | closed |
| Cells per station, synthesized | about 16,000, ceiling 48,000 logic cells | 93,294 cells, 86,287 logic | station_01, 63df1f0 | open |
| Partition outline at 50% starting utilization | derived | 983.48 x 1,349.12 um, starts at 50.1%, placed at 54% | station_02 P6, 4ebe432 | not frozen |
| Station placed WNS, ss_100C_1v60 | -0.62 ns or better | -0.051 ns (7 endpoints) | station_02 P6, 4ebe432 | closed at placement |
| Top placed WNS, ss_100C_1v60 | -0.62 ns or better | +1.069 ns | top_05, d5695fc | closed at placement |
| Tap arrival spread | 100 ps | under 1 ps (placement parasitics) | top_04, e9346d1 | estimate |
| Insertion delay to any flop or SRAM | 6.0 ns | 6.49 ns (top flops) | top_04, e9346d1 | open |
| Skew across main-clock flops | 0.8 ns | 2.55 ns (top flops) | top_04, e9346d1 | open |
| Top global route overflow | 0 | 141,592 | top_04, e9346d1 | open |
| Hold buffers | under 8% of cell area | not measured | | open |
| Static IR drop, top / partition | 2% / 1% | not measured | | open |
| DRC, LVS, antennas | clean | not reached | | open |
| Flat timing across both levels | setup ss, hold ss and ff | not measured | | open |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run beyond function and early checks | | open |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
top and the lock, design and bench checks on the partition, takes the
partition through global placement with the floorplan and scan checks,
and runs the early constraint checks of both levels. Other targets:

| Target | What it does |
|---|---|
| `make test` | the testbench through `signoff run --only lock,design,bench` |
| `make station-place`, `station-timing`, `station-picture` | partition flow to detailed placement, worst paths, picture |
| `make top-place`, `top-cts`, `top-grt`, `top-timing` | top flow stages (needs the partition's abstract) |
| `make checks` | scan shift through every chain and the four-state reset simulation |
| `make` | both levels through placement, then `make views` |
| `make views` | the hand-off views that exist so far; stops with an error, since GDS and SPEF need routing |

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

## Open items

Every open item also stands in `signoff/pending` with its figure.

- **No level is routed.** There is no GDS, SPEF or final netlist, so the
  sign-off command has run only its function checks (lock, design, bench,
  coverage, mutants) and its early constraint checks. The project's own
  measurements that need extracted parasitics (flat timing across both
  levels, tap spread, insertion delay, skew, hold-buffer area, IR drop) are
  not made yet.
- **The partition is about six times the planned cell count** (93,294
  cells against about 16,000, and 86,287 logic cells against the
  sign-off ceiling of 48,000). The slots and the candidate builder take most
  of it. At 50% starting utilization the partition is 983 x 1,349 um, and a
  trial global route of a similar placement needed 135% of the tracks
  (design review C1).
- **The top does not route.** 1,085 nets cross the mid-height cut against
  857 usable tracks, and the global route of run top_04 overflowed by
  141,592 (design review C2).
- **The clock misses its limits at the larger die.** The top's own flops
  were clocked at up to 6.49 ns and spread over 2.55 ns (run top_04,
  placement parasitics), and the partition's own tree spreads 0.9 ns
  (design review C3).
- **The RTL and the outline are not frozen**, so the die area is not yet a
  limit.
- **During scan shift the SRAM chip selects are driven by scanned flops**,
  so shift can read and write the SRAMs. The template sets must be loaded
  again after a scan test.
- **Nine mutants survive** the testbench, within the bars. Their reasons
  are in run record function_mutants.
- **Gate-level simulation and equivalence** wait for the final netlists.
  The scan shift simulation (four chains of about 1,570 flops, two lockup
  latches) and the four-state reset simulation pass on the placed and
  synthesized netlists (runs checks_scan and checks_fourstate).
