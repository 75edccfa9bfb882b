=========================
Chinook-FHG specification
=========================

Chinook-FHG is one of the two fronthaul gateways of the fronthaul aggregation
switch. It connects four CPRI links at line rate option 3 (2457.6 Mbit/s) to
one 128-bit Ethernet fabric port. Each antenna-carrier (AxC) container of each
link becomes one IEEE 1914.3 radio-over-Ethernet flow in each direction. The
block is built in IHP SG13G2 and runs at 122.88 MHz.

One lane partition serves one CPRI link. It is hardened once and placed four
times. The top level holds the packet engines, the time base and the register
file. As placed, the design has about 73,000 cells and 13 SRAM macros.

You find the ports, packet format and register map in the Chinook-FHG
interface document.

Levels and instances
====================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAM instances
   * - Lane partition
     - ``fhg_lane``
     - ``u_lane0`` to ``u_lane3`` in ``fhg_top``
     - 15,000 with ``NUM_AXC`` = 16
     - ``u_rxbuf``, ``u_jbuf0``, ``u_jbuf1``
   * - Top
     - ``fhg_top``
     -
     - 13,000 of its own
     - ``u_flowctx``

``NUM_AXC`` is the number of containers per lane. It sets the size of the lane
but not its throughput. Values from 8 to 24 are accepted and 16 is planned. The
value is set in the lane RTL because the top instantiates the lane without a
parameter override.

The RTL keeps one module per file. Wrappers in ``rtl/common`` hide the SRAM
macros (``fhg_sram_2p_512x32``, ``fhg_sram_1p_256x64``), the clock mux and
clock gate (``fhg_clock_mux``, ``fhg_clock_gate``), the bit synchronizer
(``fhg_sync``) and the reset synchronizer (``fhg_reset_sync``). Inside each
SRAM wrapper the macro instance is ``u_mem``.

Data flow
=========

CPRI framing
------------

The PHY passes one 16-bit word and a K flag per clock cycle in each direction.
A basic frame (BF) is 32 words, or 260.4 ns. Words 0 and 1 hold the control
word, and words 2 to 31 hold the IQ block of 480 bits. IQ bit *i* is bit
*i* mod 16 of word 2 + *i*/16. A hyperframe is 256 basic frames (8,192 words,
66.67 us). Word 0 of BF 0 is the hyperframe marker, 16'h50BC with K set (K28.5
in the low byte). Every other word has K clear.

The receive framer starts in HUNT. At the first marker it enters SYNC at once,
treats that word as word 0 of BF 0 and counts words from there. If the marker
is present 8,192 words later, the framer moves to CONFIRMED. Otherwise it
returns to HUNT and the demapper drops its partial state. In CONFIRMED, a
missing marker at a hyperframe start also returns it to HUNT. The lane reports
its link as up in SYNC and CONFIRMED.

The transmitter sends hyperframes without a break while the transmit domain is
out of reset. In BF *x* of a hyperframe, word 0 is the marker when *x* = 0 and
{8'h00, *x*\[7:0\]} with K clear otherwise. Word 1 is zero, and words 2 to 31
carry the IQ block of that frame. With nothing to play, the IQ block is zero.

Containers
----------

Container *c* of a lane is a field of even width *W* (16 to 60 bits) at an even
start bit (0 to 478) of the IQ block, as given by the lane's mapping table.
You switch a container off by giving it width 0, and it then takes no buffer
space. Enabled fields must lie inside the 480 bits and must not overlap, so the
widths add up to at most 480. Sixteen containers of 30 bits fill a lane. The
gateway carries the container bits unchanged.

The register block derives two bases whenever the table changes. Both are
static while the lane runs.

* ``rx_base[c]`` is the sum of the widths below *c*, in 32-bit words. Container
  *c* owns *W* words of ``u_rxbuf``, which hold two packets.
* ``jb_base[c]`` is 68 times the sum of the widths below *c*, in bits.
  Container *c* owns a ring of 68 slots of *W* bits (17.7 us) in the jitter
  buffer, and slot *s* starts at bit ``jb_base[c]`` + *s* × *W*.

Packets
-------

Each container is one flow in each direction, which is what lets the
depacketizer steer a packet by its flow ID alone. A packet carries 16
consecutive basic frames of one container, packed without padding, so its
payload is 16 *W* bits or 2 *W* bytes (60 bytes at *W* = 30). The Ethernet
header takes 14 bytes (18 with a VLAN tag) and the IEEE 1914.3 common header 8
bytes, so a packet has 22 or 26 bytes of header. On the uplink the flow ID is
16 × lane + container and orderingInfo carries the capture time. On the
downlink orderingInfo carries the presentation time of the packet's first BF.

Local time and slot count
-------------------------

The time base in the top counts local time (``lt``), 24 bits of ``clk_core``
cycles modulo 9,830,400, which is eight radio frames of 10 ms (80 ms). A radio
frame is 1,228,800 cycles, or 150 hyperframes of 8,192 cycles, so hyperframes
start at multiples of 8,192. The frame number ``lt[23:5]`` runs from 0 to
307,199.

At each ``tu_frame_pulse`` the time base loads ``lt`` with
``tu_tod[2:0]`` × 1,228,800 + ``PULSE_OFFSET`` and the 64-bit time of day with
``tu_tod``. Between pulses the time of day advances by one every 1,228,800
cycles. With pulses exactly 1,228,800 cycles apart, the load leaves ``lt``
unchanged.

The slot count runs from 0 to 67. It advances by one in the cycle in which
``lt[4:0]`` wraps from 31 to 0, starts at 0 after reset and is never loaded, so
a step of ``lt`` at a pulse does not move it. Jitter-buffer slots are always
taken from this count and not from a modulo of binary time. A frame number
modulo 68 would fail because 2\ :sup:`19` mod 68 = 8 and 38,400 mod 68 = 48, so
frames on either side of a wrap or a reload would share slots.

The top registers local time once more and sends it to all four lanes
identically, one cycle behind: ``lt_time``, ``lt_slot``, ``lt_hf_tick`` (a
one-cycle pulse when ``lt`` mod 8,192 = 0) and ``lt_bf_tick`` (``lt[4:0]`` =
0).

Uplink
------

The framer and the demapper run on ``clk_rx``. For each BF the demapper appends
the *W* bits of each enabled container to the container's region of ``u_rxbuf``
(port A). A 32-bit carry register per container holds the bits that do not yet
fill a word, and only whole words are written. Because 16 *W* is a multiple of
32, the carry is empty at each packet boundary. The count of completed basic
frames (modulo 64) crosses to ``clk_core`` in Gray code and counts only frames
whose words are all written.

Packet *p* of container *c* is complete when frames 16 *p* to 16 *p* + 15 are
written. It lies at word ``rx_base[c]`` + (*p* mod 2) × *W*/2 and is *W*/2
words long. The uplink reader on ``clk_core`` copies each complete packet
through port B into the lane's staging buffer (8 × 128 bits) and then offers it
whole on the ``ul`` stream. The capture time in the header is the ``lt_time``
of the cycle in which the reader sees the packet complete. A packet that
completes while the staging buffer is busy waits. If the reader falls two
packets behind, the oldest packet is overwritten before it is read, and
``UL_OVERRUNS`` counts it.

In the top, the packetizer grants lanes round robin among those with a staged
packet. It reads flow entry 16 × lane + container from ``u_flowctx``, builds
the header, sends header and payload back to back on ``m_axis`` and writes the
entry back with its packet count incremented. A flow whose uplink enable is 0
has its packets drained from the lane and discarded.

Downlink
--------

The depacketizer parses each packet from ``s_axis``, looks up its flow entry,
strips the header, aligns the payload to byte 0 and sends it on the addressed
lane's ``dl`` stream with the container number and presentation time. Packets
with a wrong EtherType or subType, an invalid flow or a lane that is not
running are discarded and counted.

The lane's downlink ingress stages 16 beats of 128 bits. At a packet's first
beat it checks the presentation time in one ``clk_core`` cycle. It forms the
difference *d* of the packet's frame number (``dl_time[23:5]``) and the current
one (``lt_time[23:5]``), together with *d* ± 307,200, and keeps the candidate
inside the window. The packet is accepted when
``win_lo_eff[c]`` ≤ *d* ≤ ``win_hi_eff[c]``, where

* ``win_lo_eff[c]`` = max(``win_lo``, 3 − ``offset[c]``)
* ``win_hi_eff[c]`` = min(``win_hi``, 52 − ``offset[c]``)

are registers recomputed one cycle after an offset or the window changes. The
bounds keep *d* + ``offset[c]`` between 3 and 52. The first slot of a packet is
then at least 3 frames ahead of the slot count, which leaves the writer time to
finish before playout reads the slot, and the last slot (first + 15) is at most
67 frames ahead, so a packet never overwrites a slot that is still to be
played. A packet below the window is dropped as late and one above it as early.
Its beats are taken and discarded, so a dropped packet does not reach a buffer.

An accepted packet's first slot is (``lt_slot`` + *d* + ``offset[c]``) mod 68.
The byte count is known only at the last beat, so the writer starts on a packet
once it is wholly staged. A packet whose payload is not 2 *W* bytes is then
dropped and counted as a length error.

The writer stores the 16 *W* bits of a packet into the container's ring at
slots first to first + 15 (mod 68), 64 bits a cycle, and splits the write at
the end of the ring. Word *g* of the jitter buffer lives at *g*/2 in
``u_jbuf0`` when *g* is even and in ``u_jbuf1`` when *g* is odd, and bit masks
write fields that do not fill a word. For each slot written, the writer sets a
valid flag (16 × 68 flags on ``clk_core``). When the transmit read slot,
crossed to ``clk_core``, moves past slot *s*, the flags of slot *s* are
cleared. A slot with no current packet therefore plays zero IQ rather than the
data of 68 frames earlier.

Playout runs on ``clk_tx``. A word counter (0 to 31), a BF counter (0 to 255)
and a play slot (0 to 67) run freely, and the BF strobe is word counter 0.
During BF *n* the playout prepares the IQ block of BF *n* + 1. For each enabled
container it reads the container's field of slot play + 1 from port B in a
two-cycle window (at most two 64-bit reads), uses zero if the slot's flag is
clear, and places the field at its start bit. At the strobe the prepared block
moves to the output register.

The play slot crosses to ``clk_core`` in a Gray code that is cyclic over 68
values, the reflected code of play slot + 30. Successive codes, 67 to 0
included, differ in one bit. The hyperframe tick crosses to ``clk_tx`` as a
toggle through a two-flop synchronizer, together with a snapshot of ``lt_slot``
held for the hyperframe. At each synchronized tick the transmit side computes
the expected play slot. If its own differs by more than one, as after a
``clk_tx`` stop or at start, it realigns by loading the play slot, setting the
BF counter to 0 and the word counter to the matching word. Otherwise it keeps
running, and the depth loop absorbs any clock offset.

The depth loop records ``depth[c]`` = (first + 16 − tx slot) mod 68 at each
packet write. At each ``lt_hf_tick``, for each container with its loop enabled
and a recorded depth, it lowers ``offset[c]`` by one frame when the depth is
above the target and raises it when below, within −32 to 31. ``TRIMS`` counts
the trims.

Throughput
----------

A lane carries 480 IQ bits per BF each way, which at one BF per 32 cycles is
1843.2 Mbit/s. That is 3.75 beats of 128 bits, so the payload needs four fabric
beats every 32 cycles, half the fabric port for four lanes. The headers add two
beats. With 16 containers of 30 bits, each lane sends 16 packets of 82 bytes
every 16 BFs, one packet of 6 beats per BF, so four lanes use 24 of 32
cycles (75%) each way. With 24 containers of 20 bits and VLAN tags, a packet is
66 bytes or 5 beats, and the load is 24 × 5 / 16 = 7.5 beats per BF per lane,
or 94% of the port. A packet holds the port from its first beat to ``tlast``,
so it is sent only once complete.

On the downlink the writer moves 64 bits a cycle. A 60-byte payload therefore
takes 8 cycles, and a lane's 16 packets take 128 of the 512 cycles of 16 BFs.
If the fabric sends one lane's 16 packets back to back, one arrives every 6
cycles and the writer falls behind by 2 cycles a packet, 32 cycles over the
burst. That is the write time of four packets, which the 16-beat staging holds
(four payloads of 4 beats). Because ``dl_ready`` asks for room for a maximal
packet of 8 beats, the depacketizer can hold ``s_axis`` for a few cycles before
some of the later packets of such a burst. Nothing is dropped, and the lane
finishes the burst well inside the 512 cycles.

Units
=====

.. list-table:: Lane units
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Clock (reset)
     - Function
   * - ``lane_dl_ingress``
     - core (datapath)
     - Stages the ``dl`` stream (16 × 128 bits), checks presentation time in
       one cycle, drops late and early packets before any buffer write,
       checks the byte count and counts drops per container.
   * - ``lane_dl_writer``
     - core (datapath)
     - Writes each accepted packet into its container's ring, 64 bits a cycle
       with bit masks, and sets the slot valid flags.
   * - ``lane_slot_valid``
     - core (datapath)
     - Holds the 16 × 68 valid flags and clears a slot once playout has passed
       it.
   * - ``lane_depth_ctrl``
     - core (datapath)
     - Records each container's depth and trims its offset once per
       hyperframe.
   * - ``lane_playout``
     - tx
     - Reads each container's field for the next BF, places it in the IQ block
       and sends control word and IQ block at the BF strobe. Crosses the play
       slot out and the hyperframe tick in, and realigns.
   * - ``lane_downlink``
     - core, tx
     - Groups the downlink units and the two jitter-buffer wrappers.
   * - ``lane_uplink``
     - rx, core
     - Groups the uplink units and the receive-buffer wrapper.
   * - ``lane_rx_framer``
     - rx
     - Acquires hyperframe sync at the first marker and confirms it at the
       next.
   * - ``lane_demapper``
     - rx
     - Extracts each container by the mapping table and appends it to the
       container's region of ``u_rxbuf``.
   * - ``lane_ul_reader``
     - core (link)
     - Reads each complete packet into the staging buffer and offers it with
       its capture time.
   * - ``lane_regs``
     - core always-on (registers)
     - Mapping table and its bases, window, offsets, targets and counters.
       Applies trims and answers the register bus while the lane is disabled.
   * - ``lane_sequencer``
     - core always-on (registers)
     - Opens and closes the lane's clock gate and asserts and releases the
       lane resets on enable and disable.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``top_packetizer``
     - Lane arbiter, header builder, header shifter and the ``m_axis`` output
       slice.
   * - ``top_depacketizer``
     - ``s_axis`` input slice, header parser, flow steering, payload aligner and
       the four ``dl`` streams.
   * - ``top_flowctx_arb``
     - Arbitrates the single port of ``u_flowctx``: depacketizer lookups first,
       then packetizer read-modify-writes, then register accesses.
   * - ``top_axis_slice``
     - Register slice used on both fabric streams.
   * - ``top_time_base``
     - Local time, slot count, time of day and the broadcast to the lanes.
   * - ``top_regfile``
     - AXI4-Lite slave on ``clk_cfg`` and one register bus per lane on
       ``clk_core``.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Ports
     - Contents
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_rxbuf`` in each lane (4)
     - A writes on ``clk_rx``, B reads on ``clk_core``
     - Two packets per container, packed (sum of *W* words, at most 480)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_jbuf0``, ``u_jbuf1`` in each lane (8)
     - A writes on ``clk_core``, B reads on ``clk_tx``
     - A ring of 68 slots per container, interleaved by word (68 × 480 bits
       = 1,020 words at most, of 1,024)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_flowctx`` in the top (1)
     - ``clk_core``
     - Context of 256 flows

The slowest read access is 6.56 ns for the two-port macro and 5.15 ns for the
single-port one, so read data goes straight into flops at the macro edge.
``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are tied off. The
flow context is not cleared by reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
   * - ``clk_core``
     - chip PLL
     - 8.138
     - 0.244 / 0.05
   * - ``clk_cfg``
     - chip PLL divided by 2, rising edges aligned with ``clk_core``
     - 16.276
     - 0.488 / 0.05
   * - ``clk_rx0`` to ``clk_rx3``
     - recovered by each PHY, stops on loss of lock
     - 8.138
     - 0.244 / 0.05
   * - ``clk_tx0`` to ``clk_tx3``
     - each PHY's transmit PLL, stops while the PHY resets
     - 8.138
     - 0.244 / 0.05
   * - ``clk_scan``
     - test pin, shift only
     - 32.552
     - 0.977 / 0.05

``clk_cfg`` and ``clk_core`` are timed as one synchronous family with no
exception between them. ``clk_rx`` and ``clk_tx`` are asynchronous to
``clk_core`` and to each other. Every crossing is constrained by
``set_max_delay -ignore_clock_latency`` of at most one ``clk_core`` period
(8.138 ns), with hold cut.

Every domain root has a ``fhg_clock_mux`` that selects ``clk_scan`` when
``test_mode`` is 1. In the lane, ``clk_core`` passes its mux and then splits.
The always-on branch clocks ``lane_regs``, the sequencer and the reset
synchronizers. A ``fhg_clock_gate`` (``sg13g2_slgcp_1``, enabled by the
sequencer, test enable from ``scan_en``) at the partition's clock root clocks
everything else on ``clk_core``.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - Completed BF count
     - rx to core
     - Gray code, 6 bits
   * - Play slot
     - tx to core
     - Cyclic Gray code over 68 values
   * - Hyperframe tick and slot snapshot
     - core to tx
     - Toggle and two-flop synchronizer, snapshot held for the hyperframe
   * - ``phy_los``
     - asynchronous to core and rx
     - Two-flop synchronizer, and asynchronous reset assertion
   * - Register requests
     - cfg to core
     - Request toggle, timed synchronously

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 by case analysis, all domains run on ``clk_scan``, the clock
gates are open and the reset synchronizer outputs are held high by
``test_mode``.

Resets
======

Every reset asserts asynchronously and releases through its own
``fhg_reset_sync`` (two flops) on its domain's clock. Each synchronizer is an
ordinary leaf of its clock tree, because one clocked at the root would launch
the release before the 5.1 ns tree reaches the flops and fail removal at the
fast corner. Its output is buffered as a tree across the domain. While any
logic behind a port is in reset, the port accepts no transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Clears
   * - top core
     - ``clk_core``
     - ``rst_n``
     - Packet engines, fabric slices, time base, lane register buses
   * - top cfg
     - ``clk_cfg``
     - ``rst_n``
     - AXI4-Lite slave and top registers
   * - lane registers
     - lane ``clk_core``, always-on
     - ``rst_n``
     - ``lane_regs`` and the sequencer
   * - lane datapath
     - lane ``clk_core``, gated
     - ``rst_n``, lane disabled
     - Downlink ingress, writer, valid flags, depth loop, uplink staging buffer
       and stream logic
   * - lane link
     - lane ``clk_core``, gated
     - ``rst_n``, ``phy_los``, lane disabled
     - Uplink reader and its read position, completed-BF synchronizer
   * - lane rx
     - ``clk_rx``
     - ``rst_n``, ``phy_los``, lane disabled
     - Framer, demapper and carry registers, completed-BF count
   * - lane tx
     - ``clk_tx``
     - ``rst_n``, lane disabled
     - Playout, counters, play slot, tick synchronizer

``rst_n`` must stay low for at least 100 ns. This covers the two-flop release
on the slowest functional clock (two ``clk_cfg`` periods, 32.6 ns) and the
``clk_cfg`` to ``clk_core`` request toggles, with margin. ``phy_los`` resets
the lane link and rx logic on any pulse, however short, because it asserts the
synchronizers asynchronously. The link reset stays asserted until ``phy_los``
has been low for two ``clk_core`` cycles, and the rx reset until it has been
low for two ``clk_rx`` cycles.

The top core, top cfg and lane register resets come only from ``rst_n``, and
the lane datapath reset never comes without the link, rx and tx resets. A reset
source therefore acts on one of three sets of domains, with the following
effects.

* ``rst_n`` resets everything. The top core reset releases on the second
  ``clk_core`` edge and the cfg reset on the second ``clk_cfg`` edge, so the
  core side is never behind the register side. Every lane then comes up
  disabled.
* ``phy_los`` of a lane resets that lane's link and rx logic only. Frames not
  yet staged are lost and a staging fill in progress is abandoned. A packet
  already staged whole stays offered, and one being sent on the ``ul`` stream
  finishes, because the staging buffer and stream logic are on the datapath
  reset. The downlink, the playout and the
  registers are untouched. The transmit reset does not include ``phy_los``, so
  hyperframes keep going out and the far end can lock. Both sides of the
  completed-BF crossing restart from zero together.
* A lane disable first takes ``lane_running`` low, so the top grants the lane
  nothing more and discards its downlink packets. The sequencer waits until
  neither stream is inside a packet, asserts the datapath, link, rx and tx
  resets, waits 4 cycles and closes the clock gate. On enable it opens the gate,
  waits 2 cycles and releases the four resets through their synchronizers.
  ``lane_regs`` keeps its contents.

After a ``clk_rx`` and ``clk_tx`` stop with loss of lock, the framer acquires
at the first marker after ``phy_los`` falls, at most one hyperframe (66.67 us)
later, and the first uplink packet follows 16 BFs (4.17 us) after that. The
transmit side realigns at the first synchronized hyperframe tick after
``clk_tx`` returns. The lane has resumed within about 71 us of word lock,
against the 133 us allowed.

Port budgets
============

The fabric's port flops are clocked 5.1 ns after the common clock point, and
the 5.3 ns budgets count from that arrival. An input therefore arrives at 5.1 +
5.3 = 10.4 ns. A port flop clocked at the same 5.1 ns captures it by 8.138 +
5.1 − 0.244 = 12.994 ns, which leaves 8.138 − 5.3 − 0.244 = 2.594 ns inside the
block. Every picosecond by which the port flop is clocked early comes out of
that figure, while outputs gain the same amount. A tree that clocks the port
flops at 3.2 ns would leave 0.69 ns, and sign-off would not see it, because it
counts the budgets from the block's own mean clock arrival.

Since 2.6 ns holds little more than a flop and the wire from the pin, each
fabric input goes into a flop in the rows under its pin and each fabric output
leaves from such a flop. ``s_axis_tready`` comes from a flop, and
``m_axis_tready`` drives only the load enables of the output register slice.
The header shifter and the lane arbiter sit one register stage behind the port
flops.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (ns)
     - Left inside (ns)
   * - Fabric, in and out
     - ``clk_core``
     - 5.3
     - 2.594
   * - Timing unit, in
     - ``clk_core``
     - 4.1
     - 3.794
   * - AXI4-Lite, in and out
     - ``clk_cfg``
     - 7.3
     - 8.488
   * - PHY receive, from the clock at the pin
     - ``clk_rx``
     - 3.3
     - 4.594, plus the tree's insertion
   * - PHY transmit, from the clock at the pin
     - ``clk_tx``
     - 3.3
     - 4.594, less the tree's insertion
   * - Lane ``clk_core`` ports
     - ``clk_core``
     - 60% of the period, 4.883
     - 3.011

Clock tree targets
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion target
     - Insertion limit
     - Skew limit
   * - ``clk_core``, ``clk_cfg``
     - about 4.9 ns at every flop, top and lanes
     - 5.1 ns
     - 0.7 ns across the top and the four lanes
   * - ``clk_rx``, ``clk_tx``
     - as short as the tree allows
     - 2.7 ns
     - 0.5 ns

The ``clk_core`` and ``clk_cfg`` trees get about 4.9 ns of insertion by delay
at the root, ahead of any branch. The fabric and timing-unit port flops then
lie within 0.3 ns below the fabric's 5.1 ns, which keeps at least 2.29 ns of
the input budget. The limit of 5.1 ns keeps the outputs at their 2.594 ns. The
0.2 ns between target and limit leaves room for the spread of the tree. The
top's tree balances its own flops against each lane's internal latency, which
the lane's timing model gives.

The PHY abuts the block, so its budgets count from the clock at the pin and
each picosecond of ``clk_tx`` insertion comes out of the transmit path. With
2.7 ns of insertion, 1.89 ns remain for the flop and the wire to the south
pins. On the receive side the insertion sets the hold delay that the inputs
need at the fast corner, which sits in the lane's south strip. The project's
clock check measures these figures in flat timing (see runs/).

Fixed latencies
===============

* The presentation-time check takes one ``clk_core`` cycle (a 24-bit subtract
  and the window compare), so a late packet never reaches a buffer.
* From the ``clk_tx`` BF strobe to that frame's word 0 at the ``phy_tx`` pins,
  playout takes at most 6 ``clk_tx`` cycles. The radio's link-delay calibration
  counts this latency.

Both are held by assertions in the RTL.

Floorplan
=========

Lane
----

The lane is a 3:2 rectangle, wider than tall, at 52% utilization. Utilization
counts the standard cells and the three macros against the core area. The
outline is set at RTL freeze, and you can recompute it from the synthesized
cell area *A*:

* core area = (*A* + 3 × 150,650 um²) / 0.52, where 150,650 um² is one two-port
  macro (685.49 × 219.77 um)
* width = √(1.5 × core area), height = 2/3 × width

The lower macro row sets a floor on the width. It holds ``u_jbuf0`` and
``u_jbuf1`` side by side with a 60 um channel, 2 × 685.49 + 60 = 1,430.98 um.
At that width the core is 1,431 × 954 um and holds about 258,000 um² of
standard cells. An outline of 1,500 × 1,000 um holds 328,000 um², about 22 um²
for each of 15,000 cells. The regions below stack to 60 + 219.77 + 150 + 219.77
+ 40 = 689.54 um before the north region, which leaves at least 264 um for it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region (south to north)
     - Contents
   * - South strip, about 60 um
     - PHY port flops and the receive hold delay. Receive pins in the west
       half, transmit pins in the east half.
   * - Lower macro row
     - ``u_jbuf0`` and ``u_jbuf1``, MX (pins up), flush with the west and east
       core edges, 60 um channel between them
   * - Central band, about 150 um including halos
     - Port flops of all four SRAM interfaces, framer, demapper, playout
   * - Upper macro row
     - ``u_rxbuf`` in the west half, R0 (pins down, facing the jitter
       buffers' pins)
   * - North region
     - Core-side units, ``lane_regs``, stream and register-bus flops under the
       north pins, ``clk_core`` pin at the middle

Only orientations R0 and MX are used, so macro pins stay on horizontal edges,
and each macro has a 40 um halo. Each two-port macro brings its two clocks to
the one pin edge, which faces the central band. The north edge carries 482 pins
(176 for the ``ul`` stream, 175 for ``dl``, 79 for the register bus, 33 for
local time and 19 others), an average pitch of about 3 um on 1,500 um. The
south edge carries 37.

Top
---

The top is about 6,200 × 1,350 um. Its width is four lane widths, three
channels of at most 60 um and about 10 um at each end, 4 × 1,500 + 3 × 60 + 20
= 6,200 um. Its height is the 20 um south strip, the lane height, the 300 um
packet-engine band and about 30 um at the north edge, 20 + 1,000 + 300 + 30 =
1,350 um. Both follow the lane outline at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - South strip, 20 um
     - A buffer for each PHY port, with the top's PHY pins directly below
       each lane's
   * - Lane row
     - ``u_lane0`` to ``u_lane3``, west to east, channels of at most 60 um
   * - Packet-engine band, 300 um
     - Depacketizer, packetizer, time base, register file and ``u_flowctx``
   * - North edge
     - Fabric pins at the middle (``s_axis`` west of ``m_axis``), with
       ``clk_core``, ``clk_cfg``, ``clk_scan`` and ``rst_n`` beside them, and
       each lane's scan pins above the lane
   * - West edge of the band
     - AXI4-Lite and timing-unit pins

The fabric's 294 pins need their port flops in the rows right under them, about
47,000 um², with the header shifter and arbiter one stage further in.
``u_flowctx`` (784.48 × 118.78 um, 198.78 um tall with its halos) stands beside
the pin span with its pins toward the header builder. Under the pins it would
leave only 51 um of a 250 um band for those flops, and about 300 nets from the
pins would have to cross it on TopMetal1 alone, which offers 239 tracks. Beside
the span it fits in the 300 um band with about 100 um to spare.

Power grid
==========

The lane's grid uses Metal5 and TopMetal1, and its signals stay on Metal1 to
Metal5. Metal5 straps run over the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) so that vias join them directly. The top carries power
on TopMetal2 and routes signals up to TopMetal1. Each lane is fed where the
top's TopMetal2 straps cross its TopMetal1 pins.

The static IR-drop limit of 3% per rail covers both levels, whose drops add. It
is shared as 1.5% in the lane and 1.5% in the top, and each level is signed off
against its share.

Scan
====

Flops become scan flops after the floorplan. Chains are stitched by location
after the first global placement, and each chain stays inside one partition and
one of five domains: top core, top cfg, lane core, lane rx and lane tx. Chains
are planned at about 600 flops each.

.. list-table::
   :header-rows: 1

   * - Chains
     - Lane index
     - Top index
   * - Lane core, 3 per lane
     - 0 to 2
     - 5 *n* + 0 to 5 *n* + 2 for lane *n*
   * - Lane rx, 1 per lane
     - 3
     - 5 *n* + 3
   * - Lane tx, 1 per lane
     - 4
     - 5 *n* + 4
   * - Top core
     -
     - 20
   * - Top cfg
     -
     - 21

That makes 22 chains. The RTL ties the ``scan_out`` ports to 0, and the flow
connects the chains to them.

Verification
============

The testbench drives all four PHY lanes, the fabric, the timing unit and the
AXI4-Lite port and checks the outputs against a reference model. Its runs are
listed below. The results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Case
   * - ``test=workload``
     - Four lanes at full load both ways. Prints ``FIGURE lane_iq_mbps``, the
       lowest lane and direction IQ rate over whole BFs in steady state.
   * - ``test=restart``, lanes 0 to 3
     - One lane's ``clk_rx`` and ``clk_tx`` stop for 20 us at full load. The
       other lanes show no sample error or drop, and the lane resumes within
       133 us of word lock.
   * - ``test=resets``
     - Each reset alone in mid-traffic and at its minimum length, all
       together, from a random state, and an access in the first cycle after
       each reset
   * - ``test=disable``
     - Lane disable and enable in mid-traffic at several phases
   * - ``test=window``
     - Presentation window, offsets, frame pulse and local-time wrap
   * - ``test=burst``
     - One lane's 16 downlink packets back to back, and fabric back-pressure
   * - ``test=depth``
     - Depth loop with a clock offset, and slots without a packet
   * - ``test=regs``
     - Register map and the collisions listed in the interface document
   * - ``test=los``
     - Loss of lock during packets in both directions, and a ``phy_los`` pulse
       shorter than one ``clk_core`` cycle
