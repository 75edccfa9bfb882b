=========================
Chinook-FHG design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. D1 to D10 are the
findings of that review. S1 to S6 come from a second review of the changed
architecture. C1 to C3 are faults found once the RTL existed. Every fix is part
of the Chinook-FHG specification. O1 to O5 are open.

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
     - The top delivers ``clk_core`` to the lane pins at *D* = 1.30 ns and
       the lane's target is 4.9 − *D*, so every flop lands near 4.9 ns from
       the chip pin: 4.597 to 4.935 ns in flat timing.
     - runs/ (``top_cts_1``, ``flat_timing_4``)
   * - O1
     - A jitter-buffer word can hold bits of two neighbouring slots or
       containers. The writer (port A, ``clk_core``) and playout (port B,
       ``clk_tx``) can then reach the same word in one cycle, and what the
       macro returns on the read in that case is not known.
     - medium
     - Open. Not checked by any run or model.
     - None
   * - O2
     - In simulator runs from a random initial state, several RTL assertions
       fire during reset because they are not disabled while it is asserted.
       The uplink reader's check that ``ul_valid`` rises only from a pending
       offer fired once at a lane enable.
     - medium
     - Open. The firing at lane enable is not yet diagnosed.
     - ``test=workload`` and ``test=resets`` from a random initial state
   * - O3
     - The equivalence check of the placed lane netlist treats the x values
       of the reference (from out-of-range indexes) as don't-care, and starts
       the registers without a reset from values it chooses after reset. A
       difference that shows only through either is not found.
     - medium
     - Open. The let-offs are named in the Tools document, section Notes.
     - Equivalence check in CI
   * - O4
     - Four mutants of the lane's draw and three of its control draw survive
       the bench: playout's odd-word select held at 1, a ring-base bit held
       at 1 while MAP is written, the datapath reset synchronizer's second
       stage without its reset, the rx clock mux's scan input inverted, and
       the sequencer's open and release counts. The ring bases are derived
       again after every MAP write and the lane cannot be enabled before, and
       the reset stage only delays a reset whose domain is then held, so the
       ring-base and reset mutants may not be visible at the ports.
     - low
     - Open. Scan-mode clocking is not simulated by the bench.
     - Sign-off mutant check (26 of 30 and 17 of 20 caught)
   * - O5
     - The top's routed report, which times the lanes by their shift-mode
       models, reads scan-shift hold at −0.02 ns where flat timing with the
       lanes' netlists reads +0.042 ns (fast). The shift models are less
       exact than flat timing at the lanes' scan pins.
     - low
     - Open. Flat timing is taken as the measure.
     - ``make flat-timing``
