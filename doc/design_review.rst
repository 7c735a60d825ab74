==========================
Rapakivi-SPC Design Review
==========================

1 Scope
=======

The architecture plan was reviewed before design work against the
customer's requirements, by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second
review of the plan against the requirements added six cases (S1 to S6).
Every finding below was taken into the specification. The test column
names the testbench run (``+test=NAME``) or the flow run that shows the
fix.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and
the test or run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With north and south partitions in the same orientation, each
       ``tpl_*`` pin of a north copy sits one partition height above the
       same pin of the south copy, so all 262 broadcast nets cross the die's
       mid-line in the strips and spine. About 550 vertical tracks are
       usable there against 480 or more nets with the segment buses.
     - serious
     - Orientations N, FS, S and FN, so the pin groups of north and south
       copies face each other at mid-height. ``dout1`` of SRAM rows 2 and
       3 is captured in a 120 um middle channel, strips are 150 um wide and
       top logic stays off the mid-height band. The floorplan document
       counts tracks for both cuts.
     - Top global route with no overflow; the CI floorplan check of
       orientations and pin sides.
   * - R2
     - At eight slots the candidate register is reloaded in the cycle after
       the sixteenth row, but winner and fit run later and need the
       candidate's anchor, crossing and drift times, so every segment at
       full rate would mix two candidates.
     - serious
     - The slot hands its histogram and fit fields to a queue in the
       winner in its last row cycle.
     - ``workload``: one candidate per crossing per station, t0 and
       position compared with the reference model.
   * - R3
     - A hit kept 32 cycles after its time is gone before its window
       closes, which happens 32 cycles plus link delay plus write cycles
       after the crossing. Early drift bins were lost, and 32 entries fill
       at one hit per cycle.
     - serious
     - A hit is freed once the window of its own crossing has been built.
       The buffer has 40 entries and a full buffer lowers ``hit_ready``.
     - ``bins`` (bins 0 and 31 at the largest link delay) and ``burst``
       (one hit per cycle).
   * - R4
     - Subtracting {orbit, bx} pairs across the orbit boundary gave 544
       crossings for a 12-crossing drift, losing the last 16 crossings of
       every orbit, and the orbit field could not be realigned after
       ``rst_n`` alone.
     - serious
     - No orbit field. Ages and bins are computed modulo 3,564, the six
       spare bits carry a SEC-DED code, and hits are discarded until the
       first window close after reset.
     - ``wrap`` (crossings 3,548 to 3,563 and the wrap) and ``reset_clk``.
   * - R5
     - Per-station window offsets that differ by six cycles made the ranker
       compare crossing N of one station with N-3 of another, and latency
       measured from an early last hit exceeded 40 cycles.
     - serious
     - One window offset at the top. Every station closes the same
       crossing in the same cycle, and latency counts from the last cycle
       at which a hit of the window can arrive.
     - ``latency`` (``FIGURE latency_cycles``) and ``workload`` with all
       four stations ranked together.
   * - R6
     - With each end of a toggle handshake reset only by its own pin,
       ``ring_rst_n`` after an odd number of commands made the ``clk``
       side execute stale data, and ``rst_n`` alone replayed the last
       command.
     - serious
     - Either reset clears both ends, each released through its own
       synchronizer. The all-zero command is a no-op, and each reset lasts
       at least four ``ring_clk`` cycles.
     - ``resets``: each reset alone and both together, asserted in every
       cycle of a transfer between clocks, from a random start.
   * - R7
     - After ``rst_n`` alone the ``clk`` copies of the configuration were
       defaults for about 40 cycles while segments were sent. After
       ``ring_rst_n`` alone the defaults were pushed into the running
       domain, and at power-up the default set held random SRAM contents.
     - serious
     - No set is active after reset, so ``tpl_valid`` is low and no slot
       votes. A station discards hits until it has its configuration.
       After ``ring_rst_n`` alone the ``clk`` copies are kept.
     - ``reset_clk`` and ``reset_ring``, each with an access in the first
       cycle after the reset ends.
   * - R8
     - Reset synchronizer flops sit in the scan chains, so a 0 shifted into
       a second stage reset the whole domain during shift.
     - serious
     - In test mode every reset synchronizer passes its pin straight
       through.
     - Scan shift simulation through every chain.
   * - R9
     - The unit estimates add to about 17,000 cells at eight slots, and
       scan flops bring the planned partition to 95 to 108% of its 50%
       budget.
     - serious
     - The first synthesis counts cells and sets the slot count within 8
       to 10. The partition outline is derived from the measured
       utilization at RTL freeze.
     - First synthesis record and placed utilization in runs/.
   * - S1
     - A hit whose crossing number can never be reached (3,564 to 4,095)
       or lies far ahead keeps its buffer entry. Forty of them block the
       station for good.
     - serious
     - A hit more than 20 crossings ahead of the next window, or with a
       crossing or cell out of range, is dropped and counted. A break in
       the ``win_bx`` sequence flushes the buffer.
     - ``range``.
   * - S2
     - With a keep-first rule on equal quality, the laterality that a bin
       keeps depends on the row at which the slot's sweep started, so the
       same hits give different results in different crossings.
     - serious
     - On equal quality the numerically lower laterality code is kept,
       among the four templates of a row and against the stored one.
     - ``range`` (two templates of equal quality and slope in different
       rows).
   * - S3
     - ``rst_n`` asserted during a port 0 write can clear the SRAM address
       flops around a clock edge while write enable is still sampled, and
       write into another set.
     - serious
     - Flops that drive SRAM pins have no asynchronous reset. Chip selects
       are turned off two cycles after the assertion through a
       synchronizer and the other pins are cleared two cycles later.
     - ``resets`` checks the stored sets after a reset during a write. A
       zero-delay simulation cannot show the hazard itself.
   * - S4
     - With no defined anchor, a three-layer track ties for "most layers"
       at several anchors, and templates prepared for one reading never
       match under another.
     - serious
     - The anchor is the lowest present layer's hit. Ties and the choice
       within a layer are fixed in the interface manual, section 4.2.
     - ``range`` (a track missing layer 0, and two hits in one layer).
   * - S5
     - SRAM writes sent over the ring during ``rst_n`` alone were accepted
       by the ring node and lost in the reset command handshake.
     - serious
     - Command frames are refused while the handshake is in reset, and a
       command lost to a reset sets STATUS.cancelled.
     - ``range`` and ``reset_clk``.
   * - S6
     - After reset port 1 still read ``{set, row}`` every cycle, so loading
       the first set met port 1 reads on the same addresses.
     - moderate
     - Port 1 stays deselected until a set has been selected and applied.
     - ``range`` (first set load with no set active).

3 Review of later changes
=========================

The changes made after the first synthesis were reviewed in the same way:
the two extra builder stages and the latency of 38 cycles, the first
windows after alignment, the partition of about 2.6 times the planned area
with the die grown to match, the ring and SRAM reset rules as built, and
the lower starting utilization that routing needed.
The findings are listed below with their state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - State
   * - C1
     - The partition's synthesized netlist holds about 86,000 logic cells
       against a ceiling of 48,000, and its trial global route needed 135%
       of the tracks at 50% utilization.
     - fatal
     - Cut the slots and the candidate builder, then derive the outline
       again from the frozen netlist.
     - Fixed in synthesis. The flow's ABC area script built most of each
       slot from small NAND gates. With ABC's choice mapping the same RTL
       maps to 45,393 logic cells in 17% less area (run station_07). The
       routing stands as item C9.
   * - C2
     - About 1,100 nets cross the die's mid-height cut against 857 usable
       tracks in the strips and spine, whatever the die size, because the
       strips do not grow with it.
     - serious
     - Widen both strips (about 300 um) and reshape the partition to keep
       the die at 1.2:1, or cut the nets that cross.
     - Open. Each capture flop now has a copy for the partitions across
       the mid-line, and the east strip (220 um), spine (120 um) and SRAM
       channels (C23 240 um, C12 and C34 120 um) are wider. The cut holds
       806 nets against 1,168 tracks (run top_08). The global router
       closed met5 over every macro with a met4 obstruction; with those
       obstructions drawn in the block instead, met5 unreduced, density
       0.30 and the segment port buffers on their pins' rows, the
       overflow fell from 81,423 to 24,142, most of it over SRAM rows 2
       and 3 (run top_09, global route only). The partitions' pin groups
       span about 300 um each side of the mid-line, so C23 was raised to
       620 um beside all four and opened to the top's logic, and the
       segment pins moved below the south-east group: 940 overflow, with
       754 nets against 3,460 tracks at the mid-height cut (run top_11).
       Its detailed route still had 2,252 markers after twelve iterations,
       most of them met1 shorts where the ranker gathers in C23. The
       last markers of run top_13 are met4 jogs south over the south-east
       partition east of x = 3,800 um, just above the highest segment
       pins. With every segment pin below that partition's pin group
       (trial x1 of run top_14) the overflow rose from 215 to 1,302, since
       all 162 nets then pass the group in the strip, so the pins stay
       spread.
   * - C3
     - At the larger die the H-tree spine needs another buffer, so
       partition flops are clocked at about 6.5 ns against 6.0 ns, and the
       partition's own tree spreads 0.9 ns against the 0.8 ns skew limit.
     - serious
     - Space the trunk buffers by slew and limit the partition's own
       insertion and spread.
     - Open. From extracted parasitics at ss_100C_1v60 the insertion is
       8.59 ns, the skew 4.02 ns and the tap spread 166 ps on the routed
       top of run top_13 with the partition of run station_09 (11.35 ns,
       6.05 ns and 1.44 ns on the unfinished route of run top_08),
       project clock check. The top's register tree reaches its flops
       about 1.9 ns before the partitions' flops at ss_100C_1v60
       (``u_bx_counter/bc0_sample`` at 4.35 ns against a mean of
       6.25 ns), with none of the H-tree's delay stages in use. Inside the
       partition the bin clocks after their gates reach 333 ps of slew at
       tt_025C_1v80 against 150 ps, because each bin's registers are
       spread over up to 250 x 420 um (run station_09). Every clock pin
       over that limit hangs on a ``clkbuf_16`` leaf of a gated clock
       with 6 to 14 flops; 356 such leaves span over 300 um, and the tree
       builder's cluster size, cluster diameter and buffer distance
       changed none of them (run station_14). The top's four ungated port
       registers (``bc0_sample``, ``win_bx[6]``, ``seg_valid[1:0]``) now
       hang on a root of their own behind two delay stages, and the port
       skew is met at every corner (0.448 ns at ss_100C_1v60, run top_14).
   * - C4
     - A ring reset a few ns before the clock edge that ends a command's
       cycle cleared the held command data under the executing clock end,
       so a mixed SRAM write could reach the active set.
     - serious
     - The held data has no reset, and the clock end runs a command one
       cycle after its toggle, only while it still sees the ring out of
       reset.
     - Fixed in the command handshake. ``resets`` sweeps the reset over a
       command; the edge race itself is not visible in a zero-delay run.
   * - C5
     - ``rst_n`` at the edge that ends a command cycle could select an SRAM
       while its write enable, address and data were left from the last
       write.
     - moderate
     - Every port 0 pin loads on one gated edge that stays open until the
       pins are idle, so write enable returns high after each access.
     - Fixed in the template store. Same coverage as C4.
   * - C6
     - The first 16 windows closed after alignment or after a flush are
       built from hits of which some were discarded before the station was
       ready, so their segments can rest on fewer layers than the track
       has.
     - moderate
     - Close those windows but build no candidate for them, and state it in
       the interface manual.
     - Fixed in the station and the interface manual, section 4.2. Without
       the rule ``reset_clk``, ``resets`` and ``range`` fail.
   * - C7
     - A link delay write while aligned skipped crossings (lowering) or
       stretched latency past 40 cycles (raising by three or more), and the
       manual said neither.
     - moderate
     - State the outcome and have the host write the delay before ``bc0``.
     - Fixed in the interface manual, section 5.1.
   * - C8
     - Latency (38 against 40) and peak buffer occupancy (38 against the 39
       that keeps ``hit_ready`` high) each have one stage of margin.
     - moderate
     - Record the margins and time the netlist before freezing.
     - Recorded here. The placed station meets 12.475 ns within 0.63 ns
       with the two extra stages.
   * - C9
     - The partition's global route still overflowed at 35% and at 30%
       starting utilization with the netlist of C1, and with met1 and met2
       reserved at 60% and 45% it overflowed at 25% too.
     - serious
     - Derive the outline at 25%, reserve a third of met1 and met2, and
       grow the die with the partition. The cells of C1 must come down
       before the outline can return to 50%.
     - Open. With the smaller netlist of C1 the global route still
       overflowed at 50%, 40% and 33% (run station_07). At 25% it ended
       with 1,165 overflow with met1 and met2 reserved at a third (run
       station_08) and with none at a fifth (run station_09). The
       candidate builder and the hit buffer carry half the partition's
       half-perimeter wire length after placement (the builder's own nets
       1.35 m of 5.31 m, run station_08), so the
       starting utilization stands as an open item until their wiring
       comes down. With the netlist of run station_09 the routing demand
       stayed near 950,000 gcell tracks from 25% to 40%, above the whole
       met1 to met4 supply at 50% (59,013 overflow, run station_10). The
       frozen netlist, without ``a222oi_1`` and its constant slot logic,
       asked for 1.00 million of 1.19 million tracks at 33% and kept
       7,679 overflow (trial v33). After three outlines and three netlists
       the layouts stay at 25%, and the die derived at 50% for the freeze
       (8.363 mm2, against 13.883 mm2 built) stands open.
   * - C10
     - The routed partition misses setup by 1.644 ns on 1,311 endpoints:
       hit-buffer entries into the builder's first stage, the builder's
       crossing search, the winner's bin select and the template
       broadcast into the slots (run station_09).
     - serious
     - Shorten those paths in RTL without adding wire: no register copies
       for groups of loads, no logic between input pins and registers.
     - Open. A change that registered the window flags by layer and each
       hit's proximity ahead, copied the winner's select and the slots'
       template fields and searched the crossing two bits a step brought
       setup after placement from -0.494 to -0.043 ns, but raised the
       placed wire length by 23% and the global route's demand by 42%, to
       36,532 overflow at 25% (run station_11). It was withdrawn. A
       change without copies (window flags by layer in one register, the
       anchor picked in stage 4, a three-bit crossing step, a cheaper cell
       compare) brought setup after the global-route repair from -0.738
       to -0.116 ns with 1.4% less placed wire and no overflow (run
       station_13). The winner's select and the template slope broadcast
       are unchanged. Its detailed route was stopped after 14 iterations
       with 767 markers against 307 for run station_09 at the same point,
       most of them met1 markers in the builder's corner (run station_14).
       Without ``a222oi_1``, on whose pins those markers sat, it routes
       clean, and it misses setup by 1.182 ns on 1,510 endpoints after
       routing, worst from the template slope broadcast into the slots'
       bin entries (run station_15). With the constant group-member logic
       out of the slots it misses by 0.865 ns on 928 endpoints, worst
       inside the candidate builder (run station_16).
   * - C11
     - With an odd link delay, a bc0 one cycle early (a realignment that
       the specification allows) put the old count's last close and the
       new count's first close on consecutive edges. The hit buffers then
       kept entries past their window, and the next orbit got a phantom
       candidate.
     - serious
     - Drop the old count's close when bc0 arrives on the edge before the
       new count's first close, so that the crossing breaks the windows
       as any realignment does.
     - Fixed in the crossing counter. The ``wrap`` run sends such a bc0
       and fails without the fix (91 errors at seed 1). A third phase of
       the run sends a bc0 one cycle late after a fresh alignment, which
       continues the sequence without a flush, and fails against a model
       that compares crossings without the modulo (52 errors at seed 1).

4 Review of the first full pass
===============================

The routed pair of runs station_18 and top_17 was read against the
requirements as it stood at the RTL freeze: the README table, the pending
rows, the run records, the layout pictures, the constraints and the
budgets. No flow was run for it. The findings are listed below with their
state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The partition is built at 25% starting utilization against the
       specification's 50%. At its 50% outline the frozen netlist wants
       808,025 gcell tracks of 761,026 (88,722 overflow); the hit buffer
       and candidate builder carry 57% of the placed wire and 47% of the
       demand, the winner 7%.
     - serious
     - Change the architecture of the units that carry the wire, with the
       function, the testbench and the latency unchanged, reviewed as the
       plan was (section 5), and judge it at global route at 50%.
     - Run station_19 (the table by unit) and runs station_20 to 22:
       the slots' best pair was taken (usage 106.2% to 100.3%), two
       changes of the candidate search were not. Open: the partition is
       laid out at 30%, where the present netlist routes globally with no
       overflow (trial r30).
   * - F2
     - Insertion 8.503 ns against 6.0 ns and skew 4.226 ns against 0.8 ns
       at ss_100C_1v60 (runs station_16 and top_17), with no budget that
       splits the 6.0 ns.
     - serious
     - A clock budget at ss in the floorplan document (section 9.1): pin
       to taps 2.6 ns, partition 2.2 to 2.8 ns after its tap, the top's
       flops at the partitions' mean within 0.3 ns. Fewer H stages were
       tried (trial h1) and failed on slew, so the stages follow the
       shorter legs of the 50% outline.
     - ``make own-checks`` prints the budget's pieces at every corner.
       Open until the 50% outline is built.
   * - F3
     - The H-tree legs were left to the router on met3 to met5; on run
       top_17 they held up to 1,449 um of wire below met4.
     - moderate
     - The global route takes the legs, from the clk pin on, with a clock
       layer range of met4 to met5, and the clock nets below the H as
       signal nets.
     - ``make top-check`` fails where a leg to a tap has more than 10 um
       of wire a pin below met4: it fails on run top_17 (6 of 11 legs, up
       to 1,449 um) and on a copy with 200 um of met2 added
       (``top-check-fails``). Open: run top_19 keeps two legs with 60 um
       on met3 each, where the detailed route passes met4 blockages.
   * - F4
     - The flow's own mode false-pathed the ring inputs to clk, so the
       shift-mode hold miss at ``ring_in_data[5]`` was never repaired, and
       bounded the resets through the test bypass by the functional
       period, which failed by 2.267 ns once the top read calibrated
       parasitics (trial top_18).
     - serious
     - The flow's mode times the reset bypass at the shift period and the
       ring ports' hold on clk as shift mode does; sign-off's shift mode
       bounds the resets by its own period; the top reads calibrated
       parasitics. Repairs in separate OpenSTA modes were tried and
       dropped: a mode added in the session that built the clock tree
       corrupted the heap, and one added later crashed the parasitics
       estimator, whose tables are sized for the scenes of the first
       estimate.
     - Run top_19, whose record gives the flow's and sign-off's slack
       side by side in both modes.
   * - F5
     - Every unit of the partition is left to the global placer, and a
       bin's registers spread over up to 490 x 960 um.
     - moderate
     - Place the units from the data flow with regions where the placer's
       result is poor.
     - Open: planned on the 50% outline.
   * - F6
     - During shift the SRAM chip selects follow scanned flops, so shift
       cycles read and write all eight SRAMs at random.
     - moderate
     - Both chip selects are held inactive while ``scan_en`` or
       ``test_mode`` is high, at the macro pins (section 5, V4 widened the
       rule to the capture cycles).
     - The top's scan shift simulation watches all 16 chip selects and
       fails on run top_17 (43,512 events) and on a copy with one select
       moved to a scan flop (``check-scan-chip-select-fails``).
   * - F7
     - The top has no diode repair (1,685 antenna nets), because diodes
       placed beside SRAM row 2 gave ten times the router markers.
     - serious
     - Relieve the region where the mirror filter and the ranker gather,
       then repair antennas.
     - Open: the top is rebuilt on the 50% outline.
   * - F8
     - The top's workload power read 232.3 mW in run top_17 against
       112.9 mW in run top_14.
     - moderate
     - Traced: sign-off counts each partition at the power of its own
       run (29.95 mW) and each SRAM at the specification's 8 mW plus the
       3.1 mW of its typical view. The difference, 119.4 mW, is four
       partitions (119.8 mW) within 0.4 mW, so run top_14 counted no
       partition power; run top_13 (227 mW) counted it. Its report is no
       longer at hand to show why.
     - The power check of the next top sign-off, stated in its record.
   * - F9
     - The budgets document timed a die of 4,298.52 x 3,581.44 um, the
       README one of 4,147.92 x 3,346.96 um.
     - minor
     - One outline, derived by make, in every document, with its run.
     - The budgets document and README.

5 Review of the changed plan
============================

The change of the hit buffer, the candidate builder, the slots and the
winner (F1) and of the SRAM chip selects (F6) was reviewed before its RTL
was final, from the requirements and the changed specification only, by
working concrete cases through it. The review stopped with two serious
faults. The builder part that it read was later dropped for another
attempt (F1), which answers V1, V3 and V8 in its own text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Two hits of one cell and crossing, the later with the smaller fine
       time: the text kept the first, so the candidate carried drift time
       113 (bin 7) where the interface manual asks for 110 (bin 6).
     - serious
     - Keep the hit with the smaller drift time, and state it.
     - The second builder change stated and tested it (run station_22),
       but was not taken. The builder kept from the first freeze marks
       the hit with the larger fine time superseded, which the
       testbench's tie cases cover.
   * - V2
     - One bin held twice in the running best pair (the present best
       voted again, or two templates of one slope in a row), giving best
       and second on one slope.
     - serious
     - Text only: a row's templates are grouped by slope and only the
       group's leader writes its bin, so row bins are distinct, and a held
       entry whose bin is among the row's best two is dropped.
     - A directed comparison of the old and new slots, winner and fit
       (eight cases, each failing on a copy with the rule taken out), and
       the ``bench`` and ``coverage`` runs.
   * - V3
     - A layer-1 entry counted a layer-0 neighbour, so a two-layer
       candidate could win.
     - moderate
     - Count the anchor's own layer and the layers above it only, with
       upper cell minus anchor cell in -4 to +3.
     - The second builder change (not taken); the builder kept counts by
       direction, covered by the testbench's candidate cases.
   * - V4
     - Gated by ``scan_en`` alone, the chip selects follow scanned flops
       in every capture cycle, where one port can write an address that
       the other reads.
     - moderate
     - Hold both selects inactive while ``test_mode`` or ``scan_en`` is
       high; ``test_mode`` is constant in each mode, so no timed path is
       added.
     - A check of all 16 input combinations of the wrapper, failing on
       three with the ``scan_en`` gate alone; the scan shift simulation.
   * - V5
     - The slot holds the old and the new candidate from its last row to
       four cycles later, and no clear point was stated.
     - moderate
     - Text only: nothing is cleared at the load; a first-row flag makes
       the first vote read every bin as empty and the first merge ignore
       the held pair.
     - The directed comparison (a best bin with no vote in row 16, and
       the first row after a reload).
   * - V6
     - The added slot registers were not counted against the outline.
     - moderate
     - The partition grows from 45,692 to 50,737 cells (502,628 to
       548,815 um2), and its 50% outline is derived again from that
       netlist.
     - The global route at that outline.
   * - V7
     - The narrowed fit register of 44 bits cannot form the position.
     - minor
     - Text only: t0 is kept in a register of its own (10 bits) beside
       the 44 bits.
     - The directed comparison (positions at both clamp ends).
   * - V8
     - The builder's stages did not carry the crossing N and the build
       flag past two cycles.
     - minor
     - Carry them through every stage that reads them.
     - The second builder change (not taken); the builder kept carries
       them, covered by the testbench.

6 Not taken
===========

Two reviews computed the 6.2 ns output budget from the clock pin, which
with the planned insertion delay left no time for the output register.
The budgets count from the mean clock arrival at the registers instead, so
the insertion delay does not enter them. The integration notes publish
that arrival at each corner, and output registers sit beside their pins.
This is covered by the slack and budgets of ``seg_*`` and ``hit*_ready`` at
sign-off and by flat timing.
