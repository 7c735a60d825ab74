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

The picture shows the routed top level of run top_08. The routed partition
of run station_09 is in `runs/spc_station_route.png`.

## Status

The design is **not signed off**. Both levels have been taken through
detailed routing to GDS at full size, and the sign-off command has judged
every check of both levels in both modes. The partition of run station_09
has a global route without overflow, its repair and diodes after global
routing, and a whole supply grid; it still starts at 25% utilization
against 50% (it does not route at 50%, 40% or 33%, run station_10), and its
candidate builder misses setup. An RTL change that shortened those paths
raised the partition's routing demand by 42% and was withdrawn (run
station_11). The top's floorplan now routes globally with 940 overflow,
against 24,142 before, by giving C23 620 um and the top's logic (runs
top_10 and top_11), and with 208 under the settings now in the flow
(trial w4). The detailed route of run top_11 still had 2,252 markers
after twelve iterations and was stopped, so the routed top of the
sign-off figures below is still run top_08. The table below gives each target
against its latest measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass | station_09 (sign-off `bench`) | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | station_09 (`bench`) | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | station_09 (`bench`) | closed |
| Line and branch coverage | 90% | 99.3% / 98.3% | station_09 (`coverage`) | closed |
| Mutants caught, top draw, all / control | 85% / 70% | pass | top_07 (`mutants`) | closed |
| Mutants caught, partition draw, all / control | 85% / 70% | 97% / 85% (29 of 30, 17 of 20) | station_09 (`mutants`), function_mutants | closed |
| Logic cells per station | ceiling 48,000 (about 16,000 planned) | 45,393 | station_07, station_09 (`size`) | closed |
| Partition starting utilization | 50% | 25.0% (50%, 40%, 33% overflow in global routing) | station_09, station_10 | open |
| Partition setup WNS, ss_100C_1v60 | 0 | -1.644 ns (1,311 endpoints) | station_09 (`slack`) | open |
| Partition hold WNS, ff_n40C_1v95 | 0 | +0.018 ns | station_09 (`slack`) | closed |
| Partition global route overflow | 0 | 0 | station_09 | closed |
| Partition router markers / DRC / LVS shorts | 0 / 0 / 0 | 5 / 3 / 2 | station_09 | open |
| Partition antenna violations | 0 | 303 nets | station_09 (`antenna`) | open |
| Top setup WNS, ss_100C_1v60 | 0 | -3.709 ns (output `hit2_ready`; -2.912 ns inside, into the ranker), hold -0.657 ns | top_08 (`slack`) | open |
| Top global route overflow | 0 | 208 with the flow's settings, 940 in run top_11 (81,423 in the signed-off top) | top_11 (trial w4), top_11, top_08 | open |
| Top router markers / DRC / LVS shorts | 0 / 0 / 0 | 27,237 / 45,659 / 105 (top_11: 2,252 router markers after 12 iterations, stopped) | top_08, top_11 | open |
| Top mid-height cut | crossing nets at most 80% of usable tracks | 754 of 3,460 (22%) | top_11 (`make top-check`) | closed |
| Tap arrival spread | 100 ps | 1,438 ps (ss), 513 ps (ff) | `make own-checks` on station_09 and top_08 | open |
| Insertion delay to any flop or SRAM | 6.0 ns | 11.350 ns (ss), 4.443 ns (ff) | `make own-checks` on station_09 and top_08 | open |
| Skew across main-clock flops | 0.8 ns | 6.052 ns (ss) | `make own-checks` on station_09 and top_08 | open |
| Scan shift through every chain | all chains shift | 4 partition chains and 20 top chains shift | `make checks` on station_09 and top_08 | closed |
| Four-state reset, no unknown control output | none | none at either level | `make checks` on station_09 and top_08 | closed |
| Hold buffers | under 8% of cell area | 0.40% partition, 2.98% top | `make own-checks` on station_09 and top_08 | closed |
| Flat timing, setup ss, hold ss and ff | 0 | setup -4.566 ns (`hit2_data` into station 2), hold -0.799 ns (ss), -0.469 ns (ff), both top to partition at `tpl_valid` | `make own-checks` on station_09 and top_08 | open |
| Static IR drop, top / partition | 2% / 1% | 0.63% / 0.016% | top_08 / station_09 (`ir`) | closed |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN (partition, 21 checks pass), SIGNOFF FAIL (top) | station_09, top_08 | open |

The project's own checks (`make own-checks`, `make checks`) were run on the
layouts of runs station_09 and top_08. The clock figures are those of the
top's unfinished route: the H-tree's taps arrive 1.4 ns apart at
ss_100C_1v60.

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

- **The top's detailed route does not converge yet.** With C23 at 620 um
  the global route keeps 940 overflow (run top_11, design review C2), but
  the detailed route still had 2,252 markers after twelve iterations and
  was stopped. Most markers are met1 shorts where the ranker gathers in
  C23 at up to 58% of a 50 um tile. The north partitions' pins now lie on
  the top's met3 tracks (a 39.44 um channel) and the segment port buffers
  are fixed in their pins' gcell rows, and two sites of padding spread
  the cells in global placement: overflow 208, and half the markers of run
  top_11 after four iterations (trials w3 and w4 of run top_11). The routed
  top of the sign-off figures is run top_08, with 81,423 overflow and
  27,237 router markers.
- **The partition routes only at 25% starting utilization** against the
  specification's 50% (design review C9). At 25% its global route now has
  no overflow, and its detailed route ends with 5 markers, 2 shorts and
  303 antenna nets (run station_09).
- **Timing misses at both levels.** The partition misses setup by 1.644 ns
  at ss_100C_1v60 in the candidate builder, the winner and the template
  broadcast. An RTL change that took setup after placement from -0.494 to
  -0.043 ns added 23% of wire and 42% of routing demand and did not route
  at 25% (run station_11, design review C10); at 20% it routed globally
  without overflow but was not taken further. The clock trees exceed the
  slew, insertion, skew and tap-spread limits (design review C3); in the partition the bin
  clocks after their gates drive registers spread over up to 250 x 420 um.
- **No repair on the routed database.** A repair of the routed partition
  on its own extraction took the setup slack from -4.361 to -0.490 ns
  before routing, but the detailed route of the touched nets stopped on
  diagonal wire jumps (DRT-1010), so the flow has no such stage yet (run
  station_09).
- **The partition was shaped for the plan's 1,319.56 um column**, so the
  die is 1.239 times wider than tall with the present 1,449.56 um column.
  A wider column with the partition reshaped to 1.2:1 was tried (run
  top_10) and dropped with the RTL change of run station_11.
- **The RTL and the outline are not frozen**, so the die area is not yet a
  limit. Coverage now runs in CI.
- **During scan shift the SRAM chip selects are driven by scanned flops**,
  so shift can read and write the SRAMs. The template sets must be loaded
  again after a scan test.
- **Hold fails across the top-to-partition boundary** by 0.799 ns at
  `tpl_valid` (ss_100C_1v60), the exposure that the specification names
  (project checks on runs station_09 and top_08).
- **Diode repair is left out of the top**, because the diodes beside the
  capture flops could not be legalized in the full rows between the SRAMs.
