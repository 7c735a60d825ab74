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

The picture shows the routed top level of run top_07. The routed partition
of run station_06 is in `runs/spc_station_route.png`.

## Status

The design is **not signed off**. Both levels have been taken through
detailed routing to GDS at full size in a first pass, and the sign-off
command has judged every check of both levels in both modes. The routes
are unfinished: detailed routing was stopped after a few iterations, so
routing, DRC, LVS and antennas fail, and the partition had to grow to 25%
starting utilization before it would route at all. The table below gives
each target against its latest measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass | station_06 (sign-off `bench`) | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | station_06 (`bench`) | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | station_06 (`bench`) | closed |
| Line and branch coverage | 90% | 99.3% / 98.3% | station_06 (`coverage`) | closed |
| Mutants caught, top draw, all / control | 85% / 70% | pass | top_07 (`mutants`) | closed |
| Mutants caught, partition draw, all / control | 85% / 70% | 70% / 35% (21 of 30, 7 of 20) | station_06 (`mutants`) | open |
| Logic cells per station | ceiling 48,000 (about 16,000 planned) | 85,558 | station_06 (`size`) | open |
| Partition starting utilization | 50% | 25.1% (placed 32.4%) | station_05, station_06 | open |
| Partition setup WNS, ss_100C_1v60 | 0 | -1.067 ns (749 endpoints) | station_06 (`slack`) | open |
| Partition hold WNS, ff_n40C_1v95 | 0 | +0.020 ns | station_06 (`slack`) | closed |
| Partition router markers / DRC / LVS shorts | 0 / 0 / 0 | 14,188 / 3,396 / 954 | station_06 | open |
| Top setup WNS, ss_100C_1v60 | 0 | -4.126 ns (63 endpoints), hold -0.594 ns | top_07 (`slack`) | open |
| Top global route overflow | 0 | 164,382 | top_06 | open |
| Top router markers / DRC / LVS shorts | 0 / 0 / 0 | 38,497 / 83,135 / 211 | top_07 | open |
| Tap arrival spread | 100 ps | 136 ps (ss), 44 ps (ff) | `make own-checks` on top_07 (checks_own_first_pass) | open |
| Insertion delay to any flop or SRAM | 6.0 ns | 9.619 ns (ss) | `make own-checks` on top_07 | open |
| Skew across main-clock flops | 0.8 ns | 4.141 ns (ss) | `make own-checks` on top_07 | open |
| Scan shift through every chain | all chains shift | partition: 4 chains pass; top: 20 chains do not trace | `make checks` (checks_own_first_pass) | open |
| Four-state reset, no unknown control output | none | none at either level | `make checks` | closed |
| Hold buffers | under 8% of cell area | 0.73% partition, 1.97% top | `make own-checks` on station_06 and top_07 | closed |
| Flat timing, setup ss, hold ss and ff | 0 | setup -4.126 ns, hold -0.877 ns (ss), -0.407 ns (ff); top to partition hold -0.477 ns | `make own-checks` on station_06 and top_07 | open |
| Static IR drop, top / partition | 2% / 1% | not computed / 0.02% (34.1 mW) | top_07 / station_06 (`power`, `ir`) | open |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL at both levels | station_06, top_07 | open |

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

- **The routes are unfinished.** Detailed routing stopped after four
  iterations at the partition and one at the top, so both levels fail
  routing, DRC, LVS and antennas. The top's global route keeps 164,382
  overflow, because only met5 (east to west) crosses the SRAM column and
  the partitions (design review C2).
- **The partition is about five times the planned cell count** (85,558
  logic cells against the ceiling of 48,000 and the 16,000 planned), and
  routes only at 25% starting utilization against the specification's
  50% (design review C1 and C9). The die has grown to
  4,298.52 x 3,581.44 um with it.
- **Timing misses.** The partition misses setup by 1.07 ns from the hit
  buffer into the candidate builder, and the clock trees exceed insertion,
  skew and slew limits at the larger die (design review C3).
- **The testbench is weak against the partition's own mutants** (19 of 30
  and 7 of 20 caught), in the hit buffer's pairing, the builder's held
  registers and the slot dispatch.
- **The RTL and the outline are not frozen**, so the die area is not yet a
  limit and coverage is not in CI.
- **During scan shift the SRAM chip selects are driven by scanned flops**,
  so shift can read and write the SRAMs. The template sets must be loaded
  again after a scan test.
- **The top's final netlist fails gate-level simulation from one random
  start** (seed2 of sign-off's `gatesim`): a `ring_out` frame appears
  during the first reset in every run. The RTL and the synthesized netlist
  pass from the same starts (run top_07).
- **Hold fails across the top-to-partition boundary** by 0.477 ns at
  `win_close`, the exposure that the specification names, and the H-tree
  buffers of the top are on no supply net, so the top's IR drop was not
  computed (run top_07).
- **Diode repair is left out of the top's first pass**, because the diodes
  beside the capture flops could not be legalized in the full rows between
  the SRAMs.
