=========================
Chinook-FHG design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. D1 to D10 are the
findings of that review. S1 to S6 come from a second review of the changed
architecture. C1 to C35 are faults found once the RTL and the layouts existed.
Every fix is part of the Chinook-FHG specification. O1 to O3, O5, O6, O8 and O9 are
closed by the rows they name, O7 by a setting of the sign-off configurations, and O4
and O10 to O13 are open. C25 and C26 concern the stage of functional ECO 1 on
release 1.2's routed lane (``eco/``), which runs at commit ``c1c0667``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Without packet staging, an uplink packet holds ``m_axis`` for the 15
       cycles it takes to read from a 32-bit port, so the 64 packets of 16 BFs
       need 960 of 512 cycles. A downlink written one sample a cycle needs 1,024.
     - high
     - Each lane stages a whole packet each way, the streams are 128 bits,
       packets leave only when complete, and each container has a packed ring
       written 64 bits a cycle.
     - ``test=workload``, ``test=burst``
   * - D2
     - A slot taken as frame number modulo 68 repeats early because
       2\ :sup:`19` mod 68 = 8, so 8 slots of each container are overwritten
       at each wrap of local time, and at each 10 ms reload (38,400 mod 68 =
       48).
     - high
     - A slot count modulo 68 that advances every BF and is never loaded. The
       slot is count + checked difference + offset.
     - ``test=window``, across a frame pulse and the local-time wrap
   * - D3
     - With local time realigned every 1,228,800 cycles and a subtract modulo
       2\ :sup:`24`, a packet 7.3 us early just before the realignment reads as
       late and is dropped.
     - high
     - Local time counts modulo 9,830,400. The check forms the difference and
       its corrections by one modulus in parallel and keeps the one inside the
       window, still in one cycle.
     - ``test=window``
   * - D4
     - With word lock just after a marker, acquisition and confirmation take
       133.3 us and the first packet 4.2 us more, so the lane resumes after
       137.5 us.
     - high
     - The framer starts the datapath at the first marker and confirms at the
       next, or returns to hunting. The lane resumes within about 71 us, and
       71.54 us was measured with word lock just after a marker.
     - ``test=restart`` lanes 0 to 3, one with word lock just after a marker
   * - D5
     - The plain Gray codes of 67 and 0 differ in three bits, so the core side
       can read a wrong play slot at the wrap and the depth loop trims the
       wrong way once every 68 frames.
     - high
     - The play slot crosses as a Gray code that is cyclic over 68 values
       (code of play slot + 30).
     - Assertion that successive codes differ in one bit, and ``test=workload``
       with no trim in steady state
   * - D6
     - Disabling a lane inside a packet leaves ``m_axis`` without its
       ``tlast``, or holds ``s_axis_tready`` low on a half-delivered downlink
       packet, and all other lanes stall.
     - high
     - ``lane_running`` falls first, so the top grants and steers nothing
       more. The sequencer waits for both streams to be idle before it
       asserts the resets and closes the gate.
     - ``test=disable``
   * - D7
     - The core side of the completed-BF crossing kept running through loss
       of lock. A reset of the write count from 17 to 0 changes three Gray bits
       at once, so the reader can take 48 stale frames. A ``phy_los`` pulse
       shorter than a ``clk_core`` cycle reached only the rx side.
     - high
     - A lane link reset on the gated ``clk_core`` branch, asserted at once by
       ``phy_los``, covers the crossing's core side and the uplink read
       position. The staging buffer and transmit stay outside it (S1, S3).
     - ``test=los`` with a short pulse, ``test=restart``, ``test=resets``
   * - D8
     - The 5.3 ns fabric budgets assume port flops clocked at 5.1 ns. A natural
       tree clocks them near 3.2 ns and leaves 0.69 ns inside instead of
       2.59 ns, which sign-off does not see.
     - high
     - ``clk_core`` and ``clk_cfg`` trees of about 4.9 ns by delay at the root,
       never above 5.1 ns. Port flops lie within 0.3 ns below 5.1 ns.
     - Clock check on flat timing at the slow corner
   * - D9
     - ``u_flowctx`` under the fabric pins leaves 51 um of a 250 um band for
       about 47,000 um² of port flops, and about 300 nets must cross it on
       TopMetal1's 239 tracks.
     - medium
     - ``u_flowctx`` stands beside the pin span with its pins toward the header
       builder, and the band is 300 um.
     - Floorplan check in CI and the top's congestion map at global route
   * - D10
     - Headers raise the fabric load above half. With 16 containers of 30 bits
       it was 75% each way. With the 8 containers of 60 bits of the design as
       built it is 56% each way, and 63% with VLAN tags.
     - medium
     - None. One flow per container is what lets the depacketizer steer by
       flow ID. The interface document states the load with headers.
     - ``test=workload`` reports the port load (56.2% each way)
   * - S1
     - Loss of lock inside an uplink packet reset the staging and stream logic,
       so the fabric port waited for a ``tlast`` that never came or received a
       cut packet.
     - high
     - Staging buffer and stream logic are outside the loss-of-lock reset. A
       packet being sent finishes, and a staging fill in progress is abandoned
       and never offered.
     - ``test=los``
   * - S2
     - The jitter-buffer slot depended on the cycle in which the packet was
       checked, so two arrival times within one BF gave different slots.
     - high
     - The slot count advances exactly when ``lt[4:0]`` wraps from 31 to 0, and
       the slot comes from the difference of BF numbers.
     - ``test=window``
   * - S3
     - Holding transmit in reset during receive loss of lock silences the link,
       so neither end of a CPRI link can ever start.
     - high
     - The tx reset does not include ``phy_los``, so hyperframes go out
       throughout. After a ``clk_tx`` stop the transmit side realigns at the
       next hyperframe tick.
     - ``test=los``, ``test=restart`` lanes 0 to 3
   * - S4
     - One-packet staging on a 64-bit ``dl`` stream cannot take one lane's 16
       packets back to back, and the fabric stalls for all lanes.
     - high
     - A 128-bit ``dl`` stream and 16 beats of staging, two packets of 120
       bytes. A group of 32 packets sent lane by lane still enters in about
       480 of its 512 cycles, so the margin is small.
     - ``test=burst``, longest wait 500 cycles
   * - S5
     - The late and early check ignored the playout offset, so an accepted
       packet could land on slots already played or about to be played.
     - high
     - Window bounds with the offset folded in, recomputed after each trim or
       write.
     - ``test=window``
   * - S6
     - A slot with no new packet replayed IQ written 68 frames earlier.
     - medium
     - Slots without a current packet play zero IQ. The writer sets a valid
       flag per slot and container, and it is cleared once playout has passed.
     - ``test=depth``
   * - C1
     - With 16 containers the lane synthesized to 58,061 cells including
       buffers, and four such lanes set the width of the top.
     - medium
     - ``NUM_AXC`` = 8 (48,182 cells at the first synthesis). Eight 60-bit
       containers still fill the IQ block, so a lane still carries full load.
     - ``test=workload`` at full load with eight 60-bit containers
   * - C2
     - An upper lead of 52 frames put a packet's last slot 67 frames ahead of
       the slot count, on the slot just played.
     - high
     - The upper bound of *d* + ``offset[c]`` is 50, and ``WINDOW`` resets to
       ``win_hi`` = 50 (0x00003203).
     - ``test=window``
   * - C3
     - The lane's ``clk_core`` tree was built to 4.9 ns from its own pin. With
       the top's way to the lane pins added, the top's first tree put every
       ``clk_core`` flop at about 5.7 ns, over the 5.1 ns limit.
     - high
     - The top delivers ``clk_core`` to the lane pins at *D* = 1.29 ns and
       the lane's target is 4.9 − *D*, so every flop lands near 4.9 ns from
       the chip pin (see C5 for the top's own flops).
     - runs/ (``top_cts_1``, ``flat_timing_5``)
   * - C4
     - The lane's core was sized from the synthesized cell area before scan, so
       the placed lane sat at 59.3% and the routed one at 60.7%, against the
       specification's 52% as placed.
     - medium
     - The core is sized from the cell area as placed: the synthesized area
       times 1.216, the growth of the last placed lane, plus the SRAMs, over
       0.52. The die is 2,045.7 × 1,367.0 um, and the placed lane checks at
       52.0% (53.3% routed). The floorplan check holds it to 51% to 53%.
     - Floorplan check in CI, ``lane_route_8``
   * - C5
     - 15 of 651 fabric and timing-unit port registers sat at 4.775 to
       4.800 ns, under their 4.8 ns bound. The top's clock chain moves in
       0.123 ns steps against a 0.3 ns window, and its routed trunk moved by
       up to 0.8 ns between layouts, so sizing it on placement wires cannot
       hold the window.
     - medium
     - A clock trim stage on the routed database, from extracted arrivals,
       takes whole buffers out of the chain where it is too long and swaps
       chain cells for faster or slower buffers or a delay cell, centring the
       port registers in the window and the ``clk_cfg`` flops on 4.9 ns.
     - ``make flat-timing`` (``flat_timing_5``)
   * - C6
     - A jitter-buffer word can hold bits of two neighbouring slots. A packet
       at the lower window bound (lead plus offset of 3 frames) wrote its
       first word, which also holds the last bits of the slot before, one
       ``clk_tx`` edge before playout read that slot: 11 collisions in
       ``test=window``. The macro's result in that case is undefined.
     - high
     - The lower bound is 5 frames, and playout enables each macro only for
       the 32-bit words that hold its field. The specification gives the bound
       and the two cases it does not cover (gaps inside a packet on
       ``s_axis``, and the cycle after an offset changes). The sweep at the
       bound does not send container 0 with *W* below 32, the case with the
       least room (12 cycles). C24 covers both cases in the ECO'd lane.
     - Port check in the two-port SRAM wrapper in every bench run (0
       collisions, closest 212.9 ns), ``test=window`` at two ``clk_tx``
       phases, ``bench_2``
   * - C7
     - The uplink reader's check that ``ul_valid`` rises only from a pending
       offer fired at a lane enable in runs from a random initial state.
     - medium
     - The RTL was right and the check was not. The datapath reset
       synchronizer powered up released, so the reset never fell, and the
       simulator applies an asynchronous reset only on an edge; the flops kept
       their power-up values until the gated clock's first edge, where
       ``$rose`` compared against no earlier sample. Every assertion is now
       disabled only while its own domain's synchronized reset is asserted,
       and skips only the first edge of a run.
     - ``test=workload``, ``test=resets``, ``test=disable`` from random starts
       in both simulators, ``bench_2``
   * - C8
     - Playout's slot-valid read indexed past the table for container numbers
       8 to 15, which its read schedule visits every frame, and a drop for
       container 8 to 15 was counted in ``DROPS[c−8]``. Equivalence treated
       the reference's x values from such indexes as don't-care.
     - medium
     - Both results are defined in the RTL (rows past ``NUM_AXC`` read as
       zero, and such drops count in the lane totals only). The FIFO's
       pointers, which cannot pass its depth, have an assertion. The
       equivalence job leaves the reference's x values free and passes in
       9 s. The bench sends no packet to containers 8 to 15, so the drop fix
       is covered by equivalence only.
     - Equivalence check in CI, bench assertions
   * - C9
     - Seven mutants of the lane's draw survived the bench.
     - low
     - Three are now caught: the sequencer's open and release counts by the
       enable and disable timing in ``test=disable``, and the rx clock mux's
       inverted scan input by a test-mode capture edge in ``test=regs``. The
       odd-word select held at 1 cannot change a port: a k-induction proof
       shows that the select equals its own copy loaded every cycle, because
       stage B loads only on even words and a realignment lands on word 5. The
       ring-base bit held during a MAP write cannot either: the base walk that
       every MAP write restarts rewrites it before the lane can leave OFF. The
       datapath reset synchronizer's second stage without its reset shows only
       if a depth trim or a length error falls in the one cycle by which the
       reset comes late on a disable, and no test places an event there.
     - Sign-off mutant check (27 of 30 and 19 of 20 on the lane,
       ``signoff_lane_4``)
   * - C10
     - With the lanes at their placed size, the packetizer's intake, where the
       four lanes' uplink slices meet, read +0.092 ns of setup on the first
       routed top, inside 0.1 ns of failing.
     - medium
     - A second register slice per lane beside the packet engines ends the
       long wires at flops, and the four-way mux works from them.
     - ``top_route_3``
   * - C11
     - With that stage the top's eleven core chains held 772 to 773
       flops, over the 600 of the specification.
     - low
     - The top has 92 scan ports: fifteen core chains of 566 to 567 flops and
       one ``clk_cfg`` chain of 336.
     - Scan shift check on the routed top
   * - C12
     - On the wider top, lane 1's and lane 2's scan pins fell among the fabric
       pins at the middle of the north edge, and the router left two Metal3
       spacing markers between them.
     - medium
     - A lane's scan pins under the fabric span go to the lane's part of the
       north edge outside it, and ``scan_en`` stands beside the fabric.
     - Router's DRC report, sign-off ``drc`` (``signoff_top_3``)
   * - C13
     - A setup repair on the routed wires took out the buffers of five fabric
       inputs, whose port buffers placement had already replaced with
       wire-length buffers, so those ports met logic directly.
     - medium
     - The clock trim stage puts a buffer at the pin of each input that
       meets logic, after its setup repair and before its hold repair; no
       stage after it removes a buffer.
     - Sign-off ``electrical`` (``top_route_4``, release record)
   * - C14
     - Two SRAM bit-mask pins of the flow context broke their slew limit
       (0.676 ns against 0.595 ns): timing-driven placement had strung 1,388
       buffers on the top's constant nets from two tie cells, and the timer
       gives a constant net no slew, so no repair saw it.
     - medium
     - Where the level keeps repair off its tie nets, the buffers on the
       constant nets come out before each constant input gets a tie cell of
       its own beside it.
     - Sign-off ``electrical`` (``top_route_4``)
   * - C15
     - In shift mode the ``clk_cfg`` registers took ``clk_scan`` about 1 ns
       before the other port registers (1.009 ns of port skew, at most
       0.977 ns): one delay chain ahead of both of the top's clock muxes
       served trees of different depth.
     - medium
     - A chain ahead of each mux, measured on the registers behind it, and a
       trim of both chains on the routed wires to the lanes' mean in the
       shift repair stage.
     - Sign-off ``clocks`` (``top_route_4``, release record)
   * - C16
     - The port buffers that C13 added were named after the bus port with
       its index (``s_axis_tdata[98]_port``). Sign-off's parasitics check
       then failed 72 nets, their port nets among them, and its slack read
       those wires as if they had none, so that hold at the input slice
       failed by up to 0.135 ns where the flow passed it by 0.55 ns. Four
       layouts spent on hold margins for these inputs broke setup instead.
       With 0.3 ns in hand, the shift repair had also loaded the fabric
       inputs past their functional budget.
     - high
     - Port buffers take the port's name with the brackets made
       underscores; the hold margins are gone. The shift repair keeps the
       fabric and timing-unit inputs to their functional budget.
     - Sign-off ``parasitics`` and ``slack`` (``top_route_4``, release
       record)
   * - C17
     - The project's flat timing read the constraints before the
       parasitics, so the port budgets' reference register was picked on
       arrivals without wires.
     - low
     - The script reads both levels' parasitics first.
     - ``flat_timing_6``
   * - C18
     - The stock clock tree spread the top's own flops over 0.45 ns after
       routing (4.683 to 5.135 ns): its east branch ran out and back over
       some 1.8 mm of upper metal that placement estimates priced low, and
       15 flops south of the lanes hung on a 1.4 mm branch of their own.
       Flat timing missed the 5.1 ns limit and the port register window.
     - high
     - clk_core's top tree is a trunk built by hand: a one-dimensional
       H-tree from a root at the mux to eight equidistant taps along the
       band and one for the south flops, on Metal4 and Metal5 with twice
       the width and spacing, a tree below each tap, and a delay chain
       ahead of each tap sized on placement and again on extracted
       arrivals. The top's flops now lie within 0.094 ns (4.901 to 4.995
       ns), port registers 4.905 to 4.963 ns, skew with the lanes 0.315 ns.
     - ``top_tree_1`` (``top_route_8``), ``release_1.1``
   * - C19
     - The tree builder leaves a net that it is given with its driver: two
       taps drove 9 and 10 tree cells, over Liberty's fanout limit of 8.
     - low
     - Taps over the limit are split by place behind cells of their own,
       before the taps are evened out.
     - ``top_tree_1`` (``top_route_7``)
   * - C20
     - ``make signoff`` from a clean checkout ran flat timing before the
       top's routed timing stage had written its parasitics, and every flat
       timing session stopped on the missing file.
     - medium
     - ``flat-timing`` and the scan shift simulations depend on the routed
       stages, and the sign-off target builds them.
     - ``release_1.1``
   * - C21
     - The shift-mode port budgets take the register nearest the mean
       ``clk_scan`` arrival of the registers that a session sees. At the top
       the lanes are models, so the flow and sign-off took a top register
       (1.795 ns at the fast corner) and flat timing a lane register
       (1.908 ns), and the flow's hold repairs never padded the ``m_axis``
       and lane 1 PHY outputs that flat timing read 0.097 ns short. A
       reference sharing the launching register's clock path also took up to
       0.108 ns of reconvergence credit that a lane register does not get.
     - medium
     - The shift hold stage and a port hold stage on the routed top take the
       outputs' hold against the lanes' registers' mean arrival with no
       credit, at each corner, and pad only where the same path keeps 0.1 ns
       of functional setup as flat timing reads it.
     - ``port_hold_1``, ``make flat-timing``
   * - C22
     - The shift repair stage's chain trim kept a swap found on a cell whose
       removal trial then put it back under a new name, and stopped
       (STA-0125) on the first layout with the outputs padded at placement.
     - low
     - The chain is kept by cell name, and a pending swap follows the cell
       that was put back.
     - ``port_hold_1`` (``top_route_13`` to ``top_route_16``)
   * - C23
     - After a lane is disabled and enabled again, downlink packets taken
       before playout's first realignment played as zeros (lanes 1 and 2 in
       ``test=reenable``, 39 errors): until the first hyperframe tick the
       crossed transmit slot walks the ring at its own offset and clears the
       flags of each slot it leaves (lane 1 axc 0: slot 25 at 215,732 ns,
       ``clk_core`` cycle 26,509), and its jump at the realignment clears one
       more. Unaligned playout also read words that the writer was filling
       (22 port collisions).
     - medium
     - The flags are cleared by the slot count until the transmit side
       tracks local time (C29), and playout reads no slot before its first
       realignment. The specification gives the outcome (played at its
       presentation time).
     - ``test=reenable``, ``eco1_bench_1``
   * - C24
     - The writer's bound from playout did not hold with gaps inside an
       ``s_axis`` packet or in the cycle after the depth loop changes an
       offset: a packet whose gaps delay its last beat was written after its
       first slots had been read (lane 3 axc 0, 10 errors in
       ``test=gaps``), and a packet checked in the cycle after a trim took its
       window from the old offset and its slot from the new one and played one
       frame early (lane 2 axc 0, 68 errors in ``test=trim``).
     - medium
     - A packet is placed with the registered offset that its window uses, and one whose last beat comes later than a packet
       without gaps at the lower bound could end is dropped as late. The
       specification states the bound with gaps and offset changes
       included.
     - ``test=gaps`` and ``test=trim`` at both ``clk_tx`` phases, with the
       SRAM wrapper's port check, ``eco1_bench_1``
   * - C25
     - The ECO plan took a routed net for one of the patched synthesis by
       equal random values alone: the length error counter's bits 19 to 31
       kept their old increment, one taking its own output as its next
       state, and ``s1_late`` read an unequal net. New registers were created
       with brackets unescaped, and the sign-off's extraction missed 392 of
       their nets.
     - high
     - The plan takes a sink as changed when it reads other registers or
       inputs on the two sides, reuses a net only when the solver proves it
       equal, and proves every unchanged sink; new names are escaped as the
       database keeps them.
     - Sign-off ``equiv``, ``rtl`` and ``parasitics`` of ``fhg_lane_eco1``,
       ``eco1_layout_1``
   * - C26
     - The ECO stage's hold repair padded 141 of the lane's output ports that
       met its margin, which took ``ul_keep[11]`` from 4.047 to 4.182 ns after
       the clock in the lane's slow view; the lane passed its own sign-off, and
       the top on it missed setup by 0.0003 ns at lane 3's ``ul_keep[11]``.
     - medium
     - The ECO's hold repair works only on ends that miss its margin: 21
       hold buffers, all before new registers, and the ports keep release
       1.2's timing.
     - Top timing on the ECO'd lane's views (``--only``, setup +0.107 ns),
       ``eco1_layout_1``
   * - C27
     - At each realignment of the transmit side, BF 1 of the realigned
       hyperframe played fields read for the old play slot: ``read_slot`` was
       set at word 29 from the old slot and not reloaded, and the jump to word
       5 cut the reads of containers 0 to 3, which had started before it
       (lane 0 axc 0, frame 615,937 played zero in ``test=realign``).
     - medium
     - At a realignment playout clears its read pipeline and IQ blocks, takes
       the slot of BF 1 for its reads and reads containers 0 to 3 again in the
       windows of containers 12 to 15.
     - ``test=realign``
   * - C28
     - The transmit side judged its alignment only by the play slot modulo 68
       with a tolerance of one slot. A ``clk_txN`` stop of 68 *n* frames, less
       0 or 1, was never realigned, and after a stop or a step of local time
       playout read with a stale phase, so it met the writer on a word
       (``u_lane3.u_downlink.u_jbuf1``, 39 collisions in ``test=txstop``) and
       played the field written 68 frames earlier in empty slots
       (``test=ltstep``).
     - high
     - The tick checks the whole position (BF counter, word counter within
       four words, play slot). A watch on ``clk_core`` drops the alignment at
       a step of local time and at a ``clk_tx`` stop, the latter through an
       asynchronous clear that acts with the clock stopped. From then to the
       next tick playout sends zero IQ and reads no word. A tick that fell
       during the stop and comes out of the tick's synchronizer as the clock
       returns is not taken, since it would realign playout to a snapshot a
       whole stop old (N frames behind local time, reading slots filled for
       68 − N frames later).
     - ``test=txstop``, ``test=txtick``, ``test=ltstep``, the SRAM wrapper's
       port check
   * - C29
     - With ``clk_txN`` stopped in slot *s*, the frozen crossed transmit slot
       came within one of the slot count, so only a transmit step could clear
       flags and none came: slots *s* − 2 to *s* kept their flags and replayed
       68 *n* frames later (lane 2 axc 0 in ``test=txstop``).
     - medium
     - A clear pointer trails the transmit slot only while the transmit side
       is tracking local time (its alignment crossed back), and the slot count
       otherwise, clearing up to two slots behind its leader.
     - ``test=txstop``, ``test=ltstep``
   * - C30
     - The depth loop recorded each packet's depth against the crossed
       transmit slot whether or not the transmit side was aligned, so during a
       ``clk_txN`` stop, and until the realignment after one, it trimmed the
       offsets at every hyperframe tick toward a depth that did not exist.
     - medium
     - The depth is recorded only while the transmit side is tracking.
     - ``test=trimstop``
   * - C31
     - A lane disabled while the tail of one uplink packet sat in the top's
       second slice and the next packet's first beat in the first never ended
       its disable sequence: the one flag for both slices was cleared by the
       tail's last beat, the gate closed to the lane and the slice never
       drained (24 of 91 cases in ``test=drain``).
     - high
     - The top counts the packets inside both slices and keeps granting a
       stopped lane until the count is zero.
     - ``test=drain``
   * - C32
     - Containers of 16 to 18 bits gave uplink frames of 54 to 58 bytes, below
       the Ethernet minimum, and padded downlink frames for them were all
       dropped as length errors, because the top ignored the length field.
     - medium
     - The packetizer pads to 60 bytes, and the depacketizer sends the lane
       only the bytes that the length field gives. A length field that is not
       2 *W* or exceeds the frame still counts as a length error.
     - ``test=frames``
   * - C33
     - Flops outside the link reset loaded from flops that it clears
       asynchronously, so a ``phyN_los`` edge inside a ``clk_core`` capture
       window could split them: ``offer_pending`` and the staged packet's
       container, time and last keep, ``UL_OVERRUNS``, and the register
       file's read of ``lane_link_up``.
     - medium
     - Each such load goes through one flop outside the link reset that loads
       a single flop of the link logic. The staged packet's fields follow the
       fill's registers while nothing is pending.
     - ``make link-reset-check`` (25 failing loads before, 0 after)
   * - C34
     - The top's two rows below each lane were rebuilt from the first whole
       site past the lane's halo edge, while the rows left beside the lanes
       ended at the last whole site before it. At six places, two rows each,
       a site had no row and so no filler cell, and at the seam west of lane 2 a fill
       cell's pSD stood 0.25 um from a clock buffer's, under the kit's pSD.b
       spacing of 0.31 um. The kit's extra rule sets find it; the top's
       sign-off configuration leaves them out.
     - high
     - Each rebuilt row runs from the end of the row west of it to the start
       of the row east of it. The floorplan check fails where two rows at one
       height neither meet nor hold a macro or its halo between them, and
       ``make drc-windows-top`` runs both kit decks on the top's own area.
     - ``make check-top`` (12 seams before, 0 after), ``make
       drc-windows-top`` (run record "Release 1.5: the top's strip rows
       mended")
   * - C35
     - The port hold stage held every placed cell but those it resized, and
       compared plain names with the database's escaped ones, so a resized
       register was held too. Once a register grown by one site met a held
       neighbour, legalization left them overlapping and the stage stopped.
     - low
     - The resized cells are named as the database names them and left
       free, and so are the placed cells they overlap.
     - the port hold stage's own placement check (run record "Release 1.5:
       the top's strip rows mended")
   * - O1
     - Jitter-buffer word collisions between the writer and playout.
     - —
     - Closed by C6.
     - C6
   * - O2
     - Assertions firing during reset and at a lane enable from a random
       initial state.
     - —
     - Closed by C7.
     - C7
   * - O3
     - Equivalence resting on x values from out-of-range indexes as
       don't-care.
     - —
     - Closed by C8. The let-off for registers without a reset, which start
       from values chosen after reset, is no longer needed by the job and
       stays in it.
     - C8
   * - O4
     - Mutants that survive the bench.
     - low
     - Narrowed. Three of the seven caught; the other four stand with their
       reasons in C9. Of the three survivors on the top's draw, the uplink
       reader's frame count bit 3 moves the give-up lag from 31 frames, which
       the specification now gives, to 32, and ``test=giveup`` catches it.
       The depacketizer's quiet count reloaded on every beat is an equivalent
       mutant, since the count is read only before a lane's next packet,
       after the last beat has reloaded it in both versions, and the mutant
       run sets it aside. Its countdown from 5 to 0 in one step is still not
       caught. It breaks the lane port rule, which a top-level bench cannot
       see, and the lane's ready covers the shorter quiet time at the top's
       ports. On the lane's control draw, ``lt_hf_tick`` inverted in the logic
       of the tick launch's slot snapshot survives: the snapshot then follows
       ``lt_slot`` between ticks, and the transmit side reads it three cycles
       after a tick, while it still holds that tick's slot. A mutant that
       inverts ``clk_tx`` at a lane's transmit clock mux is caught by the PHY
       monitor's edge check (``bench_3``).
     - C9, ``test=giveup``, ``eco1_bench_2``, ``bench_3``
   * - O5
     - The top's routed report on the lanes' shift models read scan-shift hold
       at −0.02 ns where flat timing read +0.042 ns.
     - —
     - Closed. The routing session repaired shift hold with the lanes'
       functional models loaded, and read +0.17 ns where the shift models and
       flat timing both read −0.04 ns. A shift repair stage now works on the
       shift models, and flat timing passes shift hold.
     - ``make flat-timing``
   * - O6
     - After a lane is disabled and enabled again, downlink packets taken
       before playout's first realignment can play as zeros: the slot flags
       appear to be cleared by the transmit slot while it is still unaligned.
       Seen in a probe that kept lane 3 disabled for 24 us.
     - —
     - Closed by C23. ``test=disable`` keeps lane 3's downlink off until
       playout has realigned.
     - C23
   * - O8
     - Scan-shift hold at the fast corner: flat timing read the ``m_axis`` and
       lane 1 PHY outputs 0.097 ns short, where the flow and sign-off took a
       top register as the shift-mode reference.
     - —
     - Closed by C21. The clock-side attempts (two-corner chain trims, long
       wire detours) are recorded in ``top_tree_1``; the outputs are now held
       against the lanes' registers, and flat timing reads +0.047 ns.
     - C21, ``release_1.2``
   * - O9
     - Port buffers lost to a routed repair.
     - —
     - Closed by C13.
     - C13
   * - O7
     - The sign-off command times a hardened lane by one Liberty in every mode,
       so the top's shift-mode slack leaves out the lanes' scan paths.
     - —
     - Closed. The command takes corners for each mode: both top
       configurations time the shift mode at corners of its own, with the
       kit's slow and fast cells and the lanes' shift models. Their timing
       checks passed with ``--only`` (shift hold +0.172 ns on release 1.2's
       lanes, +0.168 ns on the ECO'd lanes); no whole run has used them yet.
     - ``eco1_layout_1``, ``make flat-timing``
   * - O10
     - The transmit side sees a ``clk_txN`` stop only after 6 ``clk_core``
       cycles without a step of the crossed word counter. A shorter stop
       leaves playout late by as much, which the next tick corrects when that
       is more than four words, and a stop that ends 6 to 10 cycles after it
       began can let the asynchronous clear of the alignment meet a running
       ``clk_tx`` at the read enables and the IQ blocks.
     - low
     - Open. The plan states the window. No test stops ``clk_txN`` for under
       5 frames.
     - ``test=txstop``
   * - O11
     - In the testbench a lane can lock to its PHY stream's own marker when
       that marker reaches the lane between its enable or ``phy_los`` release
       and the relock that the test sends, and the uplink checker then counts
       groups from the wrong frame. The stream timing of today's runs keeps
       clear of it, and between the tests of one run every PHY stream starts
       again at BF 0. Seen with other starting BF numbers in a copy of the
       bench.
     - low
     - Open, a weakness of the bench only. The framer does what the interface
       specifies.
     - ``test=drain,frames``, ``test=los``
   * - O12
     - At full load a container's recorded depth reads one frame off for one
       packet group in 17, so a settled loop trims once and back when a tick
       falls on such a group (lane 1 axc 2 and 6 in ``test=trimstop``). The
       cause was not traced.
     - low
     - Open. ``test=trimstop`` predicts the trims from the depths it reads.
     - ``test=trimstop``
   * - O13
     - ``make link-reset-check`` reads the RTL as the open synthesis tool
       elaborates it, not the synthesized netlist, and its reloaded loads
       rest on the reasons written in ``tests/cases/link_reset_loads.txt``
       rather than a proof. Flops after the three single-flop stages can go
       metastable for part of a cycle at a ``phyN_los`` edge.
     - low
     - Open. Each stage loads one flop, so every later load sees one settled
       value.
     - ``make link-reset-check``
