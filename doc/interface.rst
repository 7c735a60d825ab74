==========================================
Rapakivi-SPC Interface and Register Manual
==========================================

1 Overview
==========

Rapakivi-SPC classifies the drift-tube hits of one barrel sector into track
segments. The top level ``spc_top`` contains four identical station
partitions ``spc_station`` (``u_station_0`` to ``u_station_3``), the template
store in eight SRAMs, the mirror filter, the ranker and the bunch-crossing
counter. Configuration and counters are reached over a byte-wide register
ring on its own clock.

This manual states what is seen at every port and register. It is the
reference for the RTL, the reference model and the testbench. Times are
counted in rising edges of ``clk`` unless ``ring_clk`` is named. A signal is
*sampled at edge E* when the receiving register takes it at the rising edge E.

1.1 Main figures
----------------

The figures that verification needs are listed below.

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
``clk``                        80.16 MHz, 12.475 ns, two cycles per crossing
``ring_clk``                   10 MHz, asynchronous to ``clk``
Scan shift                     25 MHz on ``clk``
Orbit                          3,564 crossings (BX 0 to 3,563)
Drift window                   16 crossings, 32 drift bins of one cycle
Layers, cells per layer        4, 96
Hit buffer                     40 entries per station
Slots per station (SLOTS)      8
Templates                      64 per set, 4 per row, 16 rows, 16 sets
Latency                        38 cycles (limit 40)
Segments                       up to 2 per station, 4 ranked per crossing
Minimum reset length           4 ``ring_clk`` cycles (400 ns at 10 MHz)
=============================  ==========================================

2 Ports
=======

2.1 Top level
-------------

The ports of ``spc_top`` are listed below. All inputs except the clocks,
the resets and ``test_mode`` are sampled at ``clk`` or ``ring_clk`` edges as
stated.

=====================  ====  =====  ========  =======================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  =======================================
``clk``                in    1      --        main clock
``rst_n``              in    1      --        ``clk`` domain reset, active low
``ring_clk``           in    1      --        ring clock
``ring_rst_n``         in    1      --        ring domain reset, active low
``hitK_valid``         in    1      clk       hit of station K (K = 0..3) offered
``hitK_ready``         out   1      clk       station K takes a hit at this edge
``hitK_data``          in    32     clk       hit word (section 3.1)
``bc0``                in    1      clk       bunch-crossing zero marker
``seg_valid``          out   2      clk       bit 0 for ``seg_data[79:0]``, bit 1 for ``[159:80]``
``seg_data``           out   160    clk       two ranked segments (section 3.3)
``ring_in_frame``      in    1      ring_clk  frame marker of the incoming byte
``ring_in_data``       in    8      ring_clk  incoming ring byte
``ring_out_frame``     out   1      ring_clk  frame marker of the returning byte
``ring_out_data``      out   8      ring_clk  returning ring byte
``test_mode``          in    1      --        1 in scan test, 0 in operation
``scan_en``            in    1      clk       scan shift enable
``scan_in``            in    20     clk       scan chain inputs
``scan_out``           out   20     clk       scan chain outputs
=====================  ====  =====  ========  =======================================

A hit is transferred at an edge where ``hitK_valid`` and ``hitK_ready`` are
both high. ``hitK_valid`` may be raised at any time. Once raised it must stay
high, with ``hitK_data`` unchanged, until the transfer. ``hitK_ready`` may
rise and fall at any time and never depends on ``hitK_valid`` in the same
cycle. The hit ports pass through the top without a register, so a hit is
accepted by the station at the same edge.

2.2 Station partition
---------------------

The ports of ``spc_station`` are listed below. ``hit_*`` and ``ring_*`` behave
as at the top. The four copies are identical. The top adds the station
number to their segments.

=====================  ====  =====  ========  =======================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  =======================================
``clk``, ``rst_n``     in    1      --        main clock and reset
``ring_clk``           in    1      --        ring clock
``ring_rst_n``         in    1      --        ring reset
``test_mode``          in    1      --        scan test
``scan_en``            in    1      clk       scan shift enable
``scan_in``            in    4      clk       scan chain inputs
``scan_out``           out   4      clk       scan chain outputs
``hit_valid``          in    1      clk       hit offered
``hit_ready``          out   1      clk       hit taken at this edge
``hit_data``           in    32     clk       hit word
``tpl_valid``          in    1      clk       a template set is active
``tpl_generation``     in    1      clk       toggles when a new set is applied
``tpl_row_index``      in    4      clk       row number of ``tpl_row``
``tpl_row``            in    256    clk       four templates of one row
``win_close``          in    1      clk       window of ``win_bx`` closes
``win_bx``             in    12     clk       crossing whose window closes
``seg_valid``          out   1      clk       ``seg_data`` holds a segment
``seg_data``           out   80     clk       segment (section 3.3)
``ring_in_frame``      in    1      ring_clk  ring input
``ring_in_data``       in    8      ring_clk  ring input
``ring_out_frame``     out   1      ring_clk  ring output
``ring_out_data``      out   8      ring_clk  ring output
=====================  ====  =====  ========  =======================================

3 Data formats
==============

3.1 Hit word
------------

A hit word has the fields below. The crossing number ``bx`` is the crossing
in which the front end recorded the hit, and ``fine`` is the time within that
crossing in 1/32 of a crossing (0.78 ns).

=========  ======  ==========================================
Bits       Field   Meaning
=========  ======  ==========================================
[31:26]    check   SEC-DED check bits over bits [25:0]
[25:24]    layer   layer 0 to 3
[23:17]    cell    cell 0 to 95
[16:5]     bx      crossing 0 to 3,563
[4:0]      fine    time within the crossing
=========  ======  ==========================================

The code places the 26 data bits ``d[25:0]`` (hit bits 25 to 0) at the code
positions 1 to 31 that are not powers of two, in increasing order, so
``d[0]`` is at position 3 and ``d[25]`` at position 31. Check bit
``check[j]`` (j = 0 to 4) is the exclusive OR of the data bits whose position
has bit j set. ``check[5]`` is the exclusive OR of ``d[25:0]`` and
``check[4:0]``.

On receipt the syndrome ``s`` is the received ``check[4:0]`` exclusive-ORed
with the check bits recomputed from the received data, and ``p`` is the
exclusive OR of all 32 received bits.

==========  ==========  ==============================================
``p``       ``s``       Action
==========  ==========  ==============================================
0           0           no error
1           any         single error, corrected and counted: the data bit at
                        position ``s`` is inverted when ``s`` is not zero and
                        not a power of two, otherwise the data is unchanged
0           not 0       double error, hit dropped and counted
==========  ==========  ==============================================

3.2 Template
------------

A template is 64 bits. Layer L (0 to 3) occupies bits ``[13L+12:13L]``.

==============  =======  =======================================================
Bits            Field    Meaning
==============  =======  =======================================================
13L+12..13L+10  offset   signed cell offset of layer L from the anchor, -4 to +3
13L+9..13L+5    bin      drift bin of layer L
13L+4..13L      care     care mask of the bin, 1 = compared
[55:52]         lat      laterality, bit L for layer L (0 left, 1 right)
[59:56]         slope    slope bin 0 to 15
[63:60]         quality  quality; 0 marks an empty template
==============  =======  =======================================================

Template ``T`` (0 to 63) is bits ``[64k+63:64k]`` of row ``r``, with
``T = 4r + k``. SRAM ``i`` (0 to 7) holds bits ``[32i+31:32i]`` of every row
at address ``{set[3:0], row[3:0]}``.

3.3 Segment
-----------

A segment is 80 bits. The station fills every field except ``station``,
which it sets to zero and the top replaces.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[79:68]    bx          crossing of the window
[67:66]    station     station 0 to 3 (top only)
[65]       second      0 best bin of its candidate, 1 second bin
[64:61]    quality     quality of the bin's best template
[60:57]    lat         laterality of the bin's best template
[56:53]    layers      present layers of the candidate, bit L for layer L
[52:49]    slope       slope bin
[48:42]    votes       matching templates in the bin, 1 to 64
[41:30]    offsets     cell offset of layer L in bits [32+3L:30+3L], 0 where absent
[29:23]    anchor      anchor cell
[22:10]    position    position in 1/64 cell (section 4.6)
[9:0]      t0          signed time of the track in fine units (section 4.6)
=========  ==========  ======================================================

At the top output, ``seg_data[79:0]`` carries rank 1 in the first cycle of a
crossing and rank 3 in the second, and ``seg_data[159:80]`` ranks 2 and 4.

4 Station function
==================

4.1 Hit acceptance
------------------

A station is *ready* once it has received its configuration after
``rst_n`` (section 6.3) and has sampled ``win_close`` at least once since
``rst_n``. Let ``t`` be the edge at which a hit is transferred and
``N_next`` the oldest crossing whose ``win_close`` the station has not
sampled at or before edge ``t + 2``. Readiness and CONFIG.enable are judged
as at edge ``t + 2``. Each transferred hit is handled by the first row of the
table below that applies.

=====================================================  ==========================  =========
Condition                                              Action                      Counter
=====================================================  ==========================  =========
station not ready, or disabled (CONFIG.enable = 0)     discarded                   discarded
double error                                           dropped                     uncorrectable
``bx`` > 3,563 or ``cell`` > 95                        dropped                     out_of_range
``d = (bx - N_next) mod 3564`` from 1,782 to 3,563     dropped (late)              late
``d`` from 21 to 1,781                                 dropped (too far ahead)     out_of_range
otherwise                                              stored in the buffer        accepted
=====================================================  ==========================  =========

Single errors are corrected first and counted in ``corrected`` whatever
happens to the hit. A stored hit joins the windows of crossings ``bx - 15``
to ``bx`` that close after edge ``t + 2``, and is freed after the window of
crossing ``bx`` has closed. A hit therefore belongs to crossing ``N``'s
window exactly when ``N <= bx <= N + 15`` (modulo 3,564) and it was
transferred at or before edge ``W_N - 3``, where ``W_N`` is the edge at
which the station samples ``win_close`` for ``N``.

Its drift time in that window is the 9-bit value
``t = {(bx - N) mod 3564, fine}`` in fine units (0 to 511), and its drift
bin is ``t[8:4]``.

``win_close`` comes once every two cycles with ``win_bx`` increasing by one
modulo 3,564. When the station samples a ``win_bx`` that is not the
successor of the previous one, every stored hit is dropped and counted in
``discarded``, and that window is built from an empty buffer.

``hit_ready`` is low while the station's ``rst_n`` is asserted, and rises at
the third ``clk`` edge after ``rst_n`` rises. It is also low when the buffer
cannot be sure of space for the hit. A transferred hit is never lost
for lack of space. With hits of on-time crossings at up to one per cycle the
buffer does not fill and ``hit_ready`` stays high.

4.2 Candidate
-------------

At each window close the station builds at most one candidate from the
hits in the window. It builds none at the first close after ``rst_n``, at a
close that breaks the ``win_bx`` sequence, or at the 15 closes that follow
either, because those windows can miss hits that were discarded or
flushed.

A candidate is anchored on one hit ``a`` of layer 0 or 1. A layer
``L > layer(a)`` is *present* when the window holds a hit of layer ``L``
whose cell lies in ``cell(a) - 4`` to ``cell(a) + 3``. The anchor layer is
always present, and no layer below it is. The candidate's layer count is the
number of present layers.

The anchor is the hit with the highest layer count, which must be at least
3 (4 when CONFIG.require4 is 1). Ties are broken by the lower anchor layer,
then the lower anchor cell, then the smaller drift time. For each present
layer above the anchor the hit is chosen by the smallest distance
``|cell - cell(a)|``, then the lower cell, then the smaller drift time.
Hits that tie on all of these give the same candidate.

The candidate carries the anchor cell, the crossing ``N``, and for each
layer the present bit, the offset ``cell - cell(a)`` (0 for the anchor
layer), the drift bin and the drift time.

4.3 Slots
---------

Each candidate is given to a free slot in round-robin order, starting with
the slot after the one that received the previous candidate. A slot that
ends its sweep in a cycle is free for a candidate in the next cycle. A
candidate that finds no free slot is dropped and counted in ``lost``.

A slot compares its candidate with the row broadcast in each of the next 16
cycles, so it sees all 64 templates once whatever row it starts at. Rows
arrive in order, one per cycle, and ``tpl_row_index`` counts 0 to 15. If
``tpl_valid`` is low or ``tpl_generation`` changes during the 16 rows, the
candidate is discarded and counted in ``lost``.

4.4 Template match and histogram
--------------------------------

A template matches a candidate when its quality is not zero and, in every
present layer L, its offset equals the candidate's and
``((bin_L ^ tbin_L) & care_L) == 0``. Absent layers are not compared.

Every matching template adds one vote to the bin of its slope in the slot's
16-bin histogram. Each bin also holds the laterality and quality of its best
template: the higher quality wins, and on equal quality the numerically
lower laterality code. The result depends only on the candidate and the
template set, never on the order of the sweep.

4.5 Winner
----------

When a slot has seen 16 rows, the bins with at least one vote are ordered
by more votes, then higher quality, then lower laterality code, then lower
slope bin. The first is the *best* bin and the next the *second*. A bin
becomes a segment when its quality is at least CONFIG.min_quality. The
second bin is used only when CONFIG.second_enable is 1.

4.6 Fit
-------

The fit uses the drift times ``t_L`` of the present layers. For four
present layers the weights are 1, 3, 3, 1 for layers 0 to 3 and the shift is
3. For three present layers the lowest and highest present layers weigh 1,
the middle one 2, and the shift is 2.

::

    sum      = sum over present layers of weight_L * t_L
    t0       = (sum >> shift) - 256                      (signed, -256 to 255)
    drift    = t_A - t0, limited to 0 .. 511              (A = anchor layer)
    d        = drift >> 4                                  (0 to 31)
    position = 64 * anchor + 32 + 32 * A + (lat_A ? d : -d)

``lat_A`` is the anchor layer's laterality bit of the segment. Both
segments of one candidate use the same ``t0``.

4.7 Segment output
------------------

Let ``W_N`` be the edge at which the station samples ``win_close`` for
crossing ``N``. The best segment of ``N``'s candidate is sampled by the top
at edge ``W_N + 29`` and the second at ``W_N + 30``, each with ``seg_valid``
high. ``seg_valid`` is low in either cycle when there is no such segment.

5 Top function
==============

5.1 Crossing count and window close
-----------------------------------

``bc0`` high at edge ``E`` marks crossing 0 from edge ``E``. The top counts
crossings modulo 3,564 from the first ``bc0`` after ``rst_n``. A later
``bc0`` that does not fall a whole number of orbits after the alignment in
force is obeyed as a new alignment and counted in ``realign``.

Once aligned and configured, the top sends ``win_close`` for every
crossing in turn, so that the stations sample it for crossing ``N`` at edge
``E + 2N + 35 + D`` (modulo 7,128 cycles), where ``D`` is CONTROL.link_delay.
The last hit of crossing ``N``'s window is therefore the one transferred at
edge ``E + 2N + 32 + D``, the last edge of crossing ``N + 15`` delayed by
``D`` cycles of link. All four stations close the same crossing at the same
edge. The first window closed after alignment is the one sampled at edge
``E + 2`` or ``E + 3``, whichever fits the formula, so the windows of the
last crossings of the previous orbit are closed too. A close that the
previous alignment puts at edge ``E + 1`` is sent when ``D`` is even and
dropped when ``D`` is odd.

A write of CONTROL.link_delay while aligned takes effect one cycle at a
time. Lowering ``D`` by ``k`` skips ``k`` crossings without a close, so every
station sees a break in ``win_bx`` and flushes its buffer. Raising ``D`` by
``k`` holds the closes for ``k`` cycles, so the next ``k`` crossings see up to
``k`` cycles more latency. The host writes ``D`` before the first ``bc0``.

5.2 Template store
------------------

A row counter runs through rows 0 to 15, one per cycle. While a set is
active, port 1 of every SRAM reads ``{set, row}`` each cycle and the row is
broadcast to all stations with ``tpl_valid`` high, ``tpl_row_index`` and
``tpl_generation``. While no set is active, port 1 stays deselected and
``tpl_valid`` is low. After reset no set is active.

A set select command takes effect at the next row 0, from which the new set
is read. ``tpl_generation`` toggles at that row. A deselect command takes
effect in the same way and also toggles ``tpl_generation``.

Port 0 serves the ring. A write into the active set is refused and
counted. Reads may address any
set. So the two ports never meet on one address with a write.

The flops that drive the SRAM pins have no asynchronous reset. At
``rst_n`` the chip selects are turned off two cycles after the assertion,
through a synchronizer, and the address, data and write enable are cleared
two cycles later.

5.3 Mirror filter
-----------------

The two segments of one station's candidate are mirrors when their
laterality codes differ in every present layer. The second is then dropped
and counted in ``mirror``.

5.4 Ranker
----------

Each crossing has up to eight segments. They are ordered by higher quality,
then more votes, then lower station number, then best before second. The
first four are sent in two consecutive cycles, ranks 1 and 2 in the first
and ranks 3 and 4 in the second, with ``seg_valid`` low for a missing rank.
Segments past the fourth are counted in ``overflow``.

5.5 Latency
-----------

Latency runs from the edge at which the last hit of crossing ``N``'s window
can be transferred (``E + 2N + 32 + D``) to the edge at which the last of
the crossing's ranked segments is sampled at ``seg_*``. It is 38 cycles at
every value of ``D``, against a limit of 40.

6 Configuration ring
====================

6.1 Frames
----------

The ring carries bytes at ``ring_clk``. A frame is seven consecutive bytes
with ``ring_in_frame`` high, and frames are separated by at least one cycle
with it low. The ring runs from ``ring_in_*`` through the top node,
stations 0, 1, 2 and 3, and back through the top to ``ring_out_*``, with one
register per node and one on the return, so a byte returns six ``ring_clk``
cycles after it enters.

=====  =========  ======================================================
Byte   Field      Meaning
=====  =========  ======================================================
0      hop        target: 0 top, 1 to 4 stations 0 to 3
1      address    register address in the target
2      command    [1:0] op (0 no-op, 1 read, 2 write, 3 no-op); [7] done; [6] refused; [5:2] tag
3..6   data       data[7:0] first, data[31:24] last
=====  =========  ======================================================

Every node forwards ``hop - 1`` modulo 256 and executes a frame that
arrives with ``hop`` 0. The return register forwards bytes unchanged. The
target sets ``done`` when it executes or takes the command, and ``refused``
instead when it cannot take it. A read replaces the data bytes with the
register's value. A read of an unused address returns 0, and a write to a
read-only or unused address is ignored, both with ``done``. The all-zero
command is a no-op and is forwarded unchanged. A no-op with a nonzero
command byte comes back with ``done`` set.

6.2 Commands to the ``clk`` domain
----------------------------------

Writes marked *command* below are passed to the ``clk`` domain over one
toggle handshake per node, in ring order. While a command is in flight
(STATUS.busy) or while the handshake is in reset, a further command frame is
forwarded with ``refused`` set and has no effect. A command keeps its node
busy for up to five ``ring_clk`` cycles after the frame's last byte, so a
host leaves at least five idle cycles between two command frames to one
node. A set select stays busy until the set is applied at row 0. A command whose response
comes back clears STATUS.busy and updates STATUS.error and RDATA. A command
taken but lost to ``rst_n`` sets STATUS.cancelled, which stays set until
written with a 1. ``ring_rst_n`` clears STATUS.

6.3 Configuration copies
------------------------

CONFIG (station) and CONTROL (top) live in the ring domain. Each write is
copied to the ``clk`` domain over the same handshake as soon as it is free.
After ``rst_n`` alone the ``clk`` domain asks for a full copy and stays not
ready until it arrives. After ``ring_rst_n`` alone the ``clk`` domain keeps
its copy until the ring writes a new one.

6.4 Station registers
---------------------

Station nodes have the registers below.

=======  ============  ======  ======  ==================================================
Addr     Name          Access  Reset   Fields
=======  ============  ======  ======  ==================================================
0x00     ID            r       --      0x53504353
0x01     CONFIG        rw      0x05    [0] enable, [1] require4, [2] second_enable, [7:4] min_quality
0x02     STATUS        rw      0       [0] busy, [1] error, [2] cancelled (write 1 clears), [3] configured
0x03     COUNTER       w       --      command: read counter number data[3:0] into RDATA
0x04     RDATA         r       0       response of the last command, counter in [15:0]
=======  ============  ======  ======  ==================================================

STATUS.configured is the ``clk`` domain's ready flag for its configuration,
through a synchronizer.

The station counters are 16 bits, stop at 65,535 and are cleared by
``rst_n``. A COUNTER command reads the counters at one ``clk`` edge between
the frame's last byte and its response.

The station counters are listed below with the edge at which each takes its
event. ``t`` is the edge at which the hit is transferred, and ``W`` the edge
at which the station samples ``win_close`` for the candidate's crossing or,
for a flush, for the crossing that breaks the sequence (section 4.1).

======  ==============  ==================================================  ==========================
Number  Name            Counts                                              Counted at
======  ==============  ==================================================  ==========================
0       accepted        hits stored in the buffer                           ``t + 4``
1       corrected       single errors corrected                             ``t + 3``
2       uncorrectable   hits dropped for a double error                     ``t + 4``
3       late            hits dropped because their window had closed        ``t + 4``
4       out_of_range    hits dropped for ``bx``, ``cell`` or far ahead      ``t + 4``
5       discarded       hits discarded while not ready or disabled          ``t + 4``
5       discarded       hits flushed                                        ``W + 3``
6       candidates      candidates given to a slot                          ``W + 8``
7       lost            candidates with no free slot                        ``W + 8``
7       lost            candidates that see a set change                    ``W + 24``
8       segments        segments sent                                       ``W + 30`` best, ``W + 31``
                                                                            second
======  ==============  ==================================================  ==========================

6.5 Top registers
-----------------

The top node has the registers below.

=======  ============  ======  ======  ==================================================
Addr     Name          Access  Reset   Fields
=======  ============  ======  ======  ==================================================
0x00     ID            r       --      0x53504354
0x01     CONTROL       rw      0x08    [5:0] link_delay ``D``
0x02     STATUS        rw      0       [0] busy, [1] error, [2] cancelled (write 1 clears), [3] configured
0x03     SRAM_ADDR     rw      0       [7:0] address {set, row}, [10:8] SRAM 0 to 7
0x04     SRAM_WRITE    w       --      command: write data to SRAM_ADDR; error if refused
0x05     SRAM_READ     w       --      command: read SRAM_ADDR into RDATA
0x06     RDATA         r       0       response of the last command
0x07     SET_SELECT    w       --      command: data[3:0] set, data[4] 1 to deselect
0x08     COUNTER       w       --      command: read counter number data[3:0] into RDATA
=======  ============  ======  ======  ==================================================

A set select command responds once the set is applied at row 0. After
each SRAM_WRITE or SRAM_READ command that is taken, SRAM_ADDR advances to
the next SRAM, and after SRAM 7 to SRAM 0 of the next address, so one
SRAM_ADDR write and 128 SRAM_WRITE commands load a whole set. STATUS.error
is set by a refused SRAM write or an unused counter number and cleared by
the next command that succeeds. The top counters follow the station
counters' rules.

The top counters are listed below with the edge at which each takes its
event. ``E`` is the edge at which ``bc0`` is sampled high and ``W`` the edge
at which the stations sample ``win_close`` for the crossing (section 5.1).

======  ==============  ==========================================  ==========================================
Number  Name            Counts                                      Counted at
======  ==============  ==========================================  ==========================================
0       realign         ``bc0`` at an unexpected edge               ``E + 1``
1       segments        ranked segments sent                        ``W + 33`` ranks 1 and 2, ``W + 34`` ranks
                                                                    3 and 4
2       mirror          segments dropped as mirrors                 ``W + 31``
3       overflow        segments past the fourth of a crossing      ``W + 32``
4       refused         SRAM writes refused                         the edge at which the write is refused,
                                                                    between the frame's last byte and its
                                                                    response
======  ==============  ==========================================  ==========================================

7 Resets and test mode
======================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain.
Both assert asynchronously and are released through a synchronizer at
every level. Each reset must stay low for at least four ``ring_clk`` cycles
(400 ns at 10 MHz) with both clocks running. A reset of one domain alone
leaves the other running, but clears both ends of every handshake between
the domains.

While a domain is in reset its ports accept nothing: ``hit_ready`` is low,
and a node in ring reset forwards no frame (``ring_out_frame`` low). A frame
whose first byte enters before the fourth ``ring_clk`` edge after
``ring_rst_n`` rises is dropped whole. While ``rst_n`` alone is asserted the
ring keeps running and command frames are refused (section 6.2).

In test mode (``test_mode`` = 1) the ring-domain flops run on ``clk`` and
every reset synchronizer passes its pin straight through. Clock gates have
their test enable on ``scan_en``. Each station has four scan chains and the
top four of its own, so the top has 20 chains.

8 Where requests meet
=====================

The outcome of every meeting of requests on one address or resource is
listed below.

==================================================  ==========================================================================
Meeting                                             Outcome
==================================================  ==========================================================================
Ring write into the active set                      refused, counted, STATUS.error set, data unchanged
Command frame while a set select is pending         refused as busy. Register writes are taken.
Set change while slots run                          slots that see both sets discard their candidate
Port 0 and port 1 on one address                    only as two reads, which is allowed
Hit offered to a full buffer                        ``hit_ready`` low, the hit waits
Hit transferred in the cycle its window closes      joins only windows closing at ``t + 3`` or later
Two hits of one window in one cell                  the smaller drift time is used
``rst_n`` during a command in flight                the command completes with its reply, or is lost with STATUS.cancelled set
``ring_rst_n`` during a command in flight           command lost, ``clk`` side cleared
Command frame while busy or in reset                refused, no effect
Both resets together                                both domains and every handshake cleared
==================================================  ==========================================================================
