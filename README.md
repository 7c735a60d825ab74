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

![Routed top level: four partitions around the SRAM column](runs/top_14_routing.png)

The picture shows the routed top level of run top_14, with the router's
last markers in white, drawn by the flow's final report. The routed
partition of run station_16 is in `runs/station_16_routing.png`.

## Status

The design is **not signed off**. Both levels are routed to the end and
have a GDS at full size, and the sign-off command has judged every check
of both levels in both modes. The partition of run station_16, built from
the RTL at the head of the repository with `a222oi_1` left out of
synthesis, routes to no router marker and is DRC and LVS clean at 25%
starting utilization (against the specification's 50%). It misses setup
by 0.865 ns and has 282 antenna nets, 907 slew pins at ss_100C_1v60, a
port skew of 0.446 ns against 0.3 ns and 492 ps of clock slew (SIGNOFF
OPEN, 24 checks pass). The last signed-off top is run top_14, built on
the partition views of run station_09 from the older RTL: 175 router
markers, 14 LVS shorts, 28 DRC markers, setup -0.585 ns (SIGNOFF OPEN, 21
checks pass). Run top_16, the first top on the views of a partition with
the present RTL (run station_15), was stopped in its detailed route at
835 markers gathered beside SRAM row 2; the flow has changed since (see
the open items), and on the views of run station_16 it has reached
global route only (run top_17). The table gives each target against its latest measured
figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | all pass at the partition and the top | station_16 (sign-off `bench`), CI run on bd8bba7 | closed |
| Latency, last hit to last ranked segment | at most 40 cycles | 38 cycles | station_16 (`bench`) | closed |
| Candidates per crossing, lowest station | at least 1.0 | 1.000 | station_16 (`bench`) | closed |
| Line and branch coverage | 90% | 99.3% / 98.4% partition, 99.5% / 98.6% top | station_16, CI run on bd8bba7 (`coverage`) | closed |
| Mutants caught, top draw, all / control | 85% / 70% | 97% / 95% (29 of 30, 19 of 20; the two survivors are unreachable) | CI run on bd8bba7 (`mutants`), function_mutants | closed |
| Mutants caught, partition draw, all / control | 85% / 70% | 97% / 85% (29 of 30, 17 of 20) | station_16 (`mutants`), function_mutants | closed |
| Logic cells per station | ceiling 48,000 (about 16,000 planned) | 44,621 | station_16 (`size`) | closed |
| Partition starting utilization | 50% | 25.0% (50%, 40%, 33% overflow in global routing) | station_09, station_10 | open |
| Partition setup WNS, ss_100C_1v60 | 0 | -0.865 ns (928 of 14,604 endpoints), after -0.053 ns at the global-route repair | station_16 (`slack`) | open |
| Partition hold WNS, ff_n40C_1v95 | 0 | +0.020 ns | station_16 (`slack`) | closed |
| Partition global route overflow | 0 | 0 | station_16 | closed |
| Partition router markers / DRC / LVS shorts | 0 / 0 / 0 | 0 / 0 / 0 | station_16 (`routing`, `drc`, `lvs`) | closed |
| Partition antenna violations | 0 | 282 nets (9,349 diodes placed after global routing, 8 nets left there) | station_16 (`antenna`) | open |
| Top antenna violations | 0 | 1,836 nets (no diode repair at the top; 87 with diodes at global route, but ten times the router markers) | top_14 (`antenna`), trial x3 | open |
| Top slew / capacitance pins over the limit, ss_100C_1v60 | 0 / 0 | 799 / 205 | top_14 (`electrical`) | open |
| Top setup WNS, ss_100C_1v60 | 0 | -0.585 ns (32 endpoints, into the ranker; output `hit3_ready` -0.038 ns), hold +0.058 ns (ff_n40C_1v95) | top_14 (`slack`) | open |
| Top global route overflow | 0 | 212 (174 on met4 over the south-east partition) | top_14 | open |
| Top router markers / DRC / LVS shorts | 0 / 0 / 0 | 181 / 28 (and the partition's 3) / 14 | top_14 (`routing`, `drc`, `lvs`) | open |
| Top port skew, `clk`, every corner | 0.5 ns (1.2 ns in shift) | 0.448 ns (ss), 0.254 ns (tt), 0.153 ns (ff); shift 0.977 ns | top_14 (`clocks`) | closed |
| Top clock slew, tt_025C_1v80 | 150 ps | 453 ps (417 pins, capture clocks) | top_14 (`clocks`) | open |
| Top mid-height cut | crossing nets at most 80% of usable tracks | 754 of 3,460 (22%) | top_11 (`make top-check`) | closed |
| Tap arrival spread | 100 ps | 243 ps (ss), 122 ps (tt), 78 ps (ff) | `make own-checks` on station_09 and top_14 | open |
| Insertion delay to any flop or SRAM | 6.0 ns | 8.543 ns (ss), 3.103 ns (ff) | `make own-checks` on station_09 and top_14 | open |
| Skew across main-clock flops | 0.8 ns | 4.156 ns (ss), 1.589 ns (ff) | `make own-checks` on station_09 and top_14 | open |
| Scan shift through every chain | all chains shift | 4 partition chains and 20 top chains shift | `make checks` on station_09 and top_14 | closed |
| Four-state reset, no unknown control output | none | none at either level | `make checks` on station_09 and top_14 | closed |
| Hold buffers | under 8% of cell area | 0.40% partition, 3.52% top | `make own-checks` on station_09 and top_14 | closed |
| Flat timing, setup ss, hold ss and ff | 0 | setup -1.644 ns (inside the partition) and -0.585 ns (inside the top); hold -0.001 ns (ff) at the output `seg_data[154]`; across the boundary setup -0.241 ns (`rst_n` into a partition's ring synchronizer), hold met (+0.001 ns, ff, shift, ring) | `make own-checks` on station_09 and top_14 | open |
| Static IR drop, top / partition | 2% / 1% | 0.49% / 0.016% | top_14 / station_16 (`ir`) | closed |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN (partition, 24 checks pass; top, 21 checks pass) | station_16, top_14 | open |

The project's own checks (`make own-checks`, `make checks`) were run on the
layouts of runs station_09 and top_14, the last pair of levels built on
each other; they have not been run with the partition of run station_16,
since no top built on its views is routed yet. In flat timing the output budgets
count from the mean clock arrival of all flops of both levels, which lies
later than that of the top's own flops, so the top's outputs read up to
0.001 ns short of hold there while the top's own sign-off meets hold.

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

- **The top's last markers sit on the highest segment nets and at SRAM 5.**
  The top routes to the end in 70 minutes with twelve threads, and 175
  router markers remain (run top_14): 91 are met4 and met5 shorts where
  the nets of the segment pins near y = 1,140 to 1,344 um jog south over
  the south-east partition east of x = 3,800 um, where the global route
  keeps its 212 overflow, and most of the rest lie on `item_data[248]`
  along the west edge of SRAM 5. Putting every segment pin below the
  partition's pin group raised the overflow to 1,302 (trial x1), so the
  pins stay spread and the cause in the strip is not yet removed.
- **The top has no diode repair.** Run in a session of its own after the
  global route, the repair places 18,820 diodes and leaves 87 nets over
  the ratio, but the detailed route then kept 10,581 markers after eight
  iterations against 976 without them, around the ranker (trial x3). Run
  inside the global-route stage, its route did not end. 1,836 nets break
  the antenna rule (run top_14).
- **No repair on the routed database.** In this build the detailed router
  rips up every net of a routed database in its first pass, so a repair
  round costs a route from nothing, and with the other nets held fixed it
  ended worse than it started (trial station_12). Repairs must happen
  before the detailed route.
- **The partition routes only at 25% starting utilization** against the
  specification's 50% (design review C9). At 25% the present RTL, with
  `a222oi_1` left out of synthesis, routes to no marker and is DRC and
  LVS clean (runs station_15 and station_16).
- **Partition setup, antennas and slew.** Run station_16 misses setup by
  0.865 ns on 928 endpoints, worst inside the candidate builder, where
  the repair after global routing had read -0.053 ns. 282 nets break the
  antenna rule with the 9,349 diodes of the repair after global routing,
  and 907 pins are over their slew limit at ss_100C_1v60. In run
  station_15 most slew pins sat on constant nets behind group-member bits
  that are always 0, which the repair skips; the slot now masks them
  (design review C10).
- **Clock trees and electrical limits.** Insertion delay, skew and the
  partitions' tap spread exceed their limits (figures in the table, design
  review C3). The top's port skew is met since run top_14. Clock slew is
  over 150 ps at tt_025C_1v80 at both levels: in the partition every pin
  over it hangs on a `clkbuf_16` leaf of a gated clock whose few flops
  are spread by placement (run station_14), at the top the capture clocks
  slew up to 453 ps. The mirror filter's inputs from the partitions slew
  up to 2.09 ns (run top_14).
- **Top setup.** The mirror filter's paths into the ranker's select
  missed by 0.585 ns in run top_14, because the select registers were
  clocked about 2 ns before the gated registers that feed them. Run
  top_16 puts a clock delay cell ahead of them and kept +0.103 ns after
  the global-route repair, but it was not routed to the end.
- **SRAM output buffers and the ranker's corner.** Run top_14 had 204
  SRAM outputs over their 27.56 fF limit. Buffers beside the pins clear
  them at global route. With buffers at the `dout1` pins of SRAMs 1 and 5
  too, run top_16 kept 869 overflow and its last markers beside SRAM row
  2, where the ranker sits, so the flow now buffers the `dout0` outputs
  only (324 overflow in trial g, 212 in run top_14). On the views of run
  station_16 that flow reaches global route with 304 overflow and
  +0.167 ns (run top_17); no top has been routed with it yet.
- **Two mutants of the top draw survive**, a swapped SRAM pair in the
  top ring's pending address and a dispatch search step that no legal
  input reaches (`runs/function_mutants.rst`). The testbench's model does
  not handle a bc0 one cycle late after a realignment, since its crossing
  compare does not wrap, so that case is not in the bench; the early case
  is, in the `wrap` run.
- **The partition was shaped for the plan's 1,319.56 um column**, so the
  die is 1.239 times wider than tall with the present 1,449.56 um column.
- **The RTL and the outline are not frozen**, so the die area is not yet a
  limit. Coverage runs in CI.
- **During scan shift the SRAM chip selects are driven by scanned flops**,
  so shift can read and write the SRAMs. The template sets must be loaded
  again after a scan test.
