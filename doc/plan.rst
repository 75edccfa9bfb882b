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
file. As synthesized, the design has about 209,000 cells and 13 SRAM macros.

You find the ports, packet format and register map in the Chinook-FHG
interface document.

Levels and instances
====================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Flops
     - SRAM instances
   * - Lane partition
     - ``fhg_lane``
     - ``u_lane0`` to ``u_lane3`` in ``fhg_top``
     - 47,099 (42,481 logic, 4,618 buffers and ties)
     - 9,723
     - ``u_rxbuf``, ``u_jbuf0``, ``u_jbuf1``
   * - Top
     - ``fhg_top``
     -
     - 20,766 of its own
     - 5,011
     - ``u_flowctx``

The RTL keeps one module per file. Wrappers in ``rtl/common`` hide the SRAM
macros (``fhg_sram_2p_512x32``, ``fhg_sram_1p_256x64``), the clock mux and
clock gate (``fhg_clock_mux``, ``fhg_clock_gate``), the bit synchronizer
(``fhg_sync``) and the reset synchronizer (``fhg_reset_sync``). Inside each
SRAM wrapper the macro instance is ``u_mem``.

Containers per lane
-------------------

``NUM_AXC`` is the number of containers per lane and is 8. It sets the size of
the lane but not its throughput. The value is set in the lane RTL, because the
top instantiates the lane without a parameter override.

The value was fixed at the first synthesis. With 16 containers the lane came to
58,061 cells including buffers, and with 8 to 48,182, so each container costs
about 1,235 cells. Four lanes carry that difference into the width of the top.
Eight containers still carry a full lane, because a container can be 60 bits
wide and eight of them fill the 480-bit IQ block. Fewer containers also mean
fewer headers. At full load the fabric port carries 56% each way with eight
60-bit containers, against 75% with sixteen 30-bit containers.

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
returns to HUNT. In CONFIRMED, a missing marker at a hyperframe start also
returns it to HUNT. The lane reports its link as up in SYNC and CONFIRMED.

A return to HUNT stops the demapper, which keeps its frame count and carry
registers and resumes from them at the next SYNC. The uplink packet in progress
at that moment can therefore hold frames from both sides of the lost sync.

The transmitter sends hyperframes without a break while the transmit domain is
out of reset. In BF *x* of a hyperframe, word 0 is the marker when *x* = 0 and
{8'h00, *x*\[7:0\]} with K clear otherwise. Word 1 is zero, and words 2 to 31
carry the IQ block of that frame. With nothing to play, the IQ block is zero.

Containers
----------

Container *c* of a lane (0 to 7) is a field of even width *W* (16 to 60 bits)
at an even start bit (0 to 478) of the IQ block, as given by the lane's mapping
table. You switch a container off by giving it width 0, and it then takes no
buffer space. Enabled fields must lie inside the 480 bits and must not overlap,
so the widths add up to at most 480. Eight containers of 60 bits fill a lane.
The gateway carries the container bits unchanged.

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
payload is 16 *W* bits or 2 *W* bytes (120 bytes at *W* = 60). The Ethernet
header takes 14 bytes (18 with a VLAN tag) and the IEEE 1914.3 common header 8
bytes, so a packet has 22 or 26 bytes of header. On the uplink the flow ID is
16 × lane + container and orderingInfo carries the capture time. On the
downlink orderingInfo carries the presentation time of the packet's first BF.

Ethernet frames are at least 60 bytes without FCS. The packetizer pads a
shorter uplink packet (*W* of 16 to 18, or 16 with a VLAN tag) with zero bytes
to 60, and the length field still gives 2 *W*. Its 54 to 58 bytes take 4 beats
as 60 bytes do, so the pad adds no fabric load.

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
``lt[4:0]`` wraps from 31 to 0, starts at 0 after reset and is never loaded. A
step of ``lt`` at a pulse therefore keeps the count's value but moves its frame
boundaries by the low five bits of the step. A step back over a boundary makes
the count advance once more, and a step forward over one makes it skip an
advance. The transmit side drops its alignment at every step and realigns at
the next hyperframe tick (see Downlink). Jitter-buffer slots are always taken
from this count and not from a modulo of binary time. A frame number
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
through port B, one word a cycle, into the lane's staging buffer of 8 × 128
bits and then offers it whole on the ``ul`` stream. A 120-byte payload fills
7.5 beats, so its eighth beat carries 8 bytes. The capture time in the header
is the ``lt_time`` of the cycle in which the reader sees the packet complete.

At full load all eight containers of a lane complete a packet at the same BF
boundary. The reader must copy all eight, 30 words each at *W* = 60, before the demapper
writes the same half of each region again 16 BFs (512 cycles) later. The copies
take 240 cycles, which leaves 272 cycles for the eight offers and the waits for
the top's grants. A packet that completes while the staging buffer is busy
waits. The reader takes the crossed count of completed frames through one more
flop, so its count trails the demapper by the crossing. From a frame's last word
at the PHY pins to the reader's count, a probe in ``test=giveup`` measured 22 to
23 cycles on lane 2. A packet is complete when this count shows 16 frames from the
packet's first frame, and the reader gives it up when the count shows 31,
whether its copy has not started or is still running. It counts the packet once
in ``UL_OVERRUNS`` and moves on to the next container, and the rest of the
packet's containers are given up in the same way. A packet whose copy ended
before the count reached 31 stays in the staging buffer and is offered whole,
however long it then waits for the top. The demapper writes the packet's half of
the region again from frame first + 32 on, so the limit leaves one frame for the
count's lag.

In the top, each lane's ``ul`` stream passes through a register slice
(``top_axis_slice``) beside the lane, and the top registers each lane's
``lane_running`` beside it as well. New packets enter the slice only while the
registered flag is set, and a packet whose first beat has entered the slice is
always sent whole. A second slice beside the packetizer follows, and the two
can hold the tail of one packet and the head of the next. The top therefore
counts the packets inside both slices, from a first beat in to a last beat out,
and the packetizer keeps granting a stopped lane until that count is zero.
The packetizer grants lanes round robin among those with a
packet in their slice. It reads flow entry 16 × lane + container from
``u_flowctx``, builds the header, sends header and payload back to back on
``m_axis`` and writes the entry back with its packet count incremented. A flow
whose uplink enable is 0 has its packets drained from the lane and discarded.

Downlink
--------

The depacketizer parses each packet from ``s_axis``, looks up its flow entry,
strips the header, aligns the payload to byte 0 and sends it on the addressed
lane's ``dl`` stream with the container number and presentation time. It sends
only as many payload bytes as the length field gives, so the pad of a short
frame never reaches the lane. A frame that ends before that count is sent with
a single byte in its last beat, and a length field of 0 as one byte, because
the lane's byte count is then odd and never 2 *W*. Packets with a wrong
EtherType or subType, an invalid flow or a lane that is not running are
discarded and counted.

The lane's downlink ingress stages 16 beats of 128 bits, room for two 120-byte
payloads of 8 beats. At a packet's first beat it checks the presentation time
in one ``clk_core`` cycle. It forms the difference *d* of the packet's frame
number (``dl_time[23:5]``) and the current one (``lt_time[23:5]``), together
with *d* ± 307,200, and keeps the candidate inside the window. The packet is
accepted when ``win_lo_eff[c]`` ≤ *d* ≤ ``win_hi_eff[c]``, where

* ``win_lo_eff[c]`` = max(``win_lo``, 5 − ``offset[c]``)
* ``win_hi_eff[c]`` = min(``win_hi``, 50 − ``offset[c]``)

are registers recomputed one cycle after an offset or the window changes. The
bounds keep *d* + ``offset[c]`` between 5 and 50. The first slot of a packet is
then at least 5 frames ahead of the slot count, far enough that the writer and
playout never meet on a word (see below). The last slot (first + 15) is at most
65 frames ahead, two slots short of the slot just played. An upper bound of 52,
as first planned, put the last slot 67 frames ahead, on the slot just played.
A packet below the window is dropped as late and one above it as early. Its
beats are taken and discarded, so a dropped packet does not reach a buffer.

An accepted packet's first slot is (``lt_slot`` + *d* + ``offset[c]``) mod 68.
The byte count is known only at the last beat, so the writer starts on a packet
once it is wholly staged. A packet whose payload is not 2 *W* bytes is then
dropped and counted as a length error.

The writer stores the 16 *W* bits of a packet into the container's ring at
slots first to first + 15 (mod 68), 64 bits a cycle, and splits the write at
the end of the ring. Word *g* of the jitter buffer lives at *g*/2 in
``u_jbuf0`` when *g* is even and in ``u_jbuf1`` when *g* is odd, and bit masks
write fields that do not fill a word. For each slot written, the writer sets a
valid flag (8 × 68 flags on ``clk_core``). The flags of a slot are cleared
once playout has left it. A clear pointer trails the transmit slot, crossed to
``clk_core``, while the transmit side tracks local time, and trails the slot
count otherwise, as before a realignment, while ``clk_tx`` is stopped and after
a step of local time. The lane takes the transmit side as tracking once its
alignment flag, crossed back to ``clk_core``, has been set for 8 cycles, and no
longer as soon as the crossed flag falls. The pointer clears the slot one or
two behind its leader, one slot a cycle, so the slots that a change of leader
leaves behind are cleared as well. It moves to a leader three or more slots
ahead without clearing, because the writer can already have set those slots
for their next round. A slot with no current packet therefore plays zero IQ
rather than the data of 68 frames earlier.

Playout runs on ``clk_tx``. A word counter (0 to 31), a BF counter (0 to 255)
and a play slot (0 to 67) run freely, and the BF strobe is word counter 0.
During BF *n* the playout prepares the IQ block of BF *n* + 1. For each enabled
container it reads the container's field of slot play + 1 from port B in a
two-cycle window (at most two 64-bit reads), uses zero if the slot's flag is
clear, and places the field at its start bit. At the strobe the prepared block
moves to the output register.

The lower bound of 5 keeps the writer and playout more than a clock period
apart on every word of a macro. The writer writes a packet's first word at most
14 cycles after the check when the packet is alone, and at most 19 cycles after
when it waits behind a full packet, so by cycle 50 counted from the start of the
check frame. Playout reads slot *s* in the 16 cycles that start two cycles
before frame *s* − 1. The first word of slot first can hold bits of slots
first − 1 and, with *W* below 32, first − 2. At *d* + ``offset[c]`` = 5
playout reads the earlier of these from cycle 62 on, 12 cycles after the latest
first write. Playout enables each macro only for the 32-bit words
that hold the field, so the other word of a pair, which can belong to a slot
that the writer fills in the same cycle, is not read. The bound assumes that
``clk_tx`` runs at the frequency of ``clk_core`` and that playout's frames start
within a few cycles of the slot count's, which the alignment below keeps to four
words at each tick. With the lower bound of 3 that
was first planned, the first word of a packet at the bound was written one
``clk_tx`` edge before playout read the slot before it.

Gaps between the beats of a packet on ``s_axis`` delay its last payload beat
(the beat that holds the last byte of the payload's last 16-byte block, counted
from its first byte, or the packet's last beat if that comes first), and the
writer starts on a packet only after that beat. The ingress therefore looks at
the lead again when the last payload beat arrives, as the number of frames by
which the packet's first slot is still ahead of the slot count. A packet
without gaps at the lower bound ends no later than cycle 6 of frame first − 4,
with a lead of 4. A packet whose last payload beat comes with a lead below 4,
or with a lead of 4 after cycle 6 of the frame, is dropped as late. It is counted once in
``DROPS_LATE`` and in ``DROPS[c]``, not as a length error, and its beats never
reach the jitter buffer. Every packet that the writer stores has then ended by
cycle 38 counted from the start of frame first − 5, and its first beat, which
passed the check, came by cycle 31 of that frame. The writer has therefore
finished any packet ahead of it as early as without gaps, and writes its first
word by cycle 50, 12 cycles before playout reads slot first − 1. ``test=gaps``
measured a closest approach of a write and a read of one word of 229.2 ns (28
cycles) on lanes 2 and 3 (run record ECO 1 bench 1).

The effective window and the offset that places a packet's first slot are both
registers that follow ``OFFSET[c]``, a trim or ``WINDOW`` one cycle after the
change. A packet checked in the cycle after a change is therefore placed with
the offset that its window was formed with, and its first slot stays 5 to 50
frames ahead of the slot count.

The play slot crosses to ``clk_core`` in a Gray code that is cyclic over 68
values, the reflected code of play slot + 30. Successive codes, 67 to 0
included, differ in one bit. The hyperframe tick crosses to ``clk_tx`` as a
toggle through a two-flop synchronizer, together with a snapshot of ``lt_slot``
held for the hyperframe. At each synchronized tick the transmit side checks
its whole position. It is aligned when its BF counter is 0, its word counter is
within four words of ``ALIGN_WORD`` − 1 (word 4) and its play slot equals the
snapshot. The four words cover the tick's synchronizer and a small clock offset.
If the position differs, or the transmit side has dropped its alignment, it
realigns by loading the play slot, setting the BF counter to 0 and the word
counter to ``ALIGN_WORD`` (5). The synchronized tick arrives about five words
into BF 0, so the hyperframe in which the transmit side realigns goes out
without its marker, unless its counters were still in phase, and the next one
carries it. Otherwise playout keeps
running. A clock offset makes it drift against local time until a tick finds it
more than four words off and realigns it, and the depth loop absorbs the offset
in the buffer depth.

The jump to word 5 cuts the reads for BF 1, which start at word 29 of the BF
before. At the realignment playout therefore clears its IQ blocks and its read
pipeline, takes the slot of BF 1 for its reads, and reads containers 0 to 3
again in the read windows of containers 12 to 15. Those windows hold no
container while ``NUM_AXC`` is at most 12. BF 0 of the realigned hyperframe
carries zero IQ from the jump on, and BF 1 plays its own slot like every later
BF.

The transmit side drops its alignment at a step of local time and at a
``clk_tx`` stop. A watch on ``clk_core`` (``lane_tx_watch``) sees a step as an
``lt_time`` other than the previous one plus one, modulo 9,830,400, and toggles
a request that playout takes through a two-flop synchronizer. Playout then
clears its alignment flag, its read pipeline and its IQ blocks in one ``clk_tx``
cycle. The watch sees a stop when bit 1 of the word counter, crossed to
``clk_core``, has not changed for 6 cycles, about 9 cycles after the stop began.
While the crossed alignment flag is set, it then sets a request flop that clears
the same state asynchronously through a reset synchronizer on ``clk_tx``
(``u_align_reset``). The clear acts with ``clk_tx`` stopped, so playout reads
nothing at its first edges when the clock returns, and it releases on
``clk_tx``. The request ends when the cleared flag has crossed back, which needs
no ``clk_tx`` edge. A tick that local time gives while ``clk_tx`` is stopped
waits in the tick's synchronizer and comes out at the clock's second edge, with
a snapshot a whole stop out of date, so playout takes no tick in the first
three ``clk_tx`` edges after the clear releases and realigns at the first tick
after the clock's return. Playout's counters keep running, so the hyperframes go on
while ``clk_tx`` runs. A stop of less than about 6 cycles is not seen and leaves
playout late by as much, which the next tick corrects when that is more than
four words. A stop that ends while the watch is seeing it, 6 to 10 cycles
long, can let the asynchronous clear meet a running ``clk_tx``.

From a transmit reset (chip reset or lane enable), and from a dropped alignment,
to the next realignment, playout reads no jitter-buffer slot and sends zero IQ
blocks. The lane takes downlink packets from the first cycle in which it runs
and checks them against the window as usual, so a packet can be accepted before
playout has realigned.
Such a packet is written like any other, and each of its frames that falls after
the realignment plays at its presentation time. A frame that falls before it is
not sent, and no counter counts it. A packet outside the window is dropped and
counted as usual, in ``DROPS_LATE`` or ``DROPS_EARLY`` and in ``DROPS[c]``.

The depth loop records ``depth[c]`` = (first + 16 − tx slot) mod 68 at each
packet write while the transmit side tracks local time, and records nothing
while it does not, since the transmit slot is then not the slot count's. At each ``lt_hf_tick``, for each container with its loop enabled
and a depth recorded since the previous tick, it lowers ``offset[c]`` by one frame when the depth is
above the target and raises it when below, within −32 to 31. ``TRIMS`` counts
the trims.

Throughput
----------

A lane carries 480 IQ bits per BF each way, which at one BF per 32 cycles is
1843.2 Mbit/s. That is 3.75 beats of 128 bits, so four lanes need 15 of every
32 cycles (47%) of the port each way for payload alone.

With eight containers of 60 bits, a packet has 120 bytes of payload and 22 of
header, 142 bytes or 9 beats. Each lane sends 8 packets every 16 BFs, so four
lanes use 4 × 8 × 9 = 288 of 512 cycles, or 56% of the port, each way. With
VLAN tags a packet is 146 bytes or 10 beats, and the load is 320 of 512 cycles
(63%). No other mapping of at most eight containers loads the port more. A
packet holds the port from its first beat to ``tlast``, so it is sent only once
complete.

On the downlink the writer moves 64 bits a cycle, so a 120-byte payload takes
15 to 16 cycles and a lane's 8 packets take about 120 to 128 of the 512 cycles
of 16 BFs. ``dl_ready`` asks for room for a maximal packet of 8 beats, so the
16-beat staging takes a second packet while the first is written, and the
depacketizer holds ``s_axis`` at the third. If the fabric sends one lane's 8
packets back to back, one arrives every 9 cycles against 15 to 16 to write it,
and the lane's packets enter at the writer's pace. A group of 32 packets sent
lane by lane therefore takes about 4 × 120 = 480 of its 512 cycles, and
``test=burst`` measured at most 499. Nothing is dropped, but the margin is
small. A group interleaved across lanes, as in ``test=workload``, lets the four
writers work at once.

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
       one cycle and the lead again at the last beat, drops late and early
       packets before any buffer write, checks the byte count and counts
       drops per container.
   * - ``lane_dl_writer``
     - core (datapath)
     - Writes each accepted packet into its container's ring, 64 bits a cycle
       with bit masks, and sets the slot valid flags.
   * - ``lane_slot_valid``
     - core (datapath)
     - Holds the 8 × 68 valid flags and clears a slot once playout has passed
       it.
   * - ``lane_depth_ctrl``
     - core (datapath)
     - Records each container's depth and trims its offset once per
       hyperframe.
   * - ``lane_dl_tick_launch``
     - core (datapath)
     - Turns each hyperframe tick into a toggle for ``clk_tx`` and holds the
       slot snapshot beside it.
   * - ``lane_gray68_sync``
     - core (datapath)
     - Synchronizes the cyclic Gray code of the play slot and decodes it.
   * - ``lane_playout``
     - tx
     - Reads each container's field for the next BF, places it in the IQ block
       and sends control word and IQ block at the BF strobe. Realigns at the
       hyperframe tick.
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
     - core (link, datapath)
     - Reads each complete packet into the staging buffer and offers it with
       its capture time, and gives up a packet 31 frames after its first.
       The staging buffer and the ``ul`` output flops are on the datapath
       reset.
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
     - Register slice used on both fabric streams and on each lane's ``ul``
       stream.
   * - ``top_fifo``
     - Small register FIFO inside the packet engines.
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
``test_mode``. Port budgets in ``shift`` count from the mean ``clk_scan``
arrival of the design's registers, three quarters of which are in the lanes.
The top holds its shift-mode outputs against the lanes' registers' mean
arrival at each corner, with at least 0.03 ns of hold and no credit for a
shared clock path, and pads an output only where the same path keeps 0.1 ns of
functional setup at the slow corner.

Resets
======

Every reset asserts asynchronously and releases through its own
``fhg_reset_sync`` (two flops) on its domain's clock. Each synchronizer is an
ordinary leaf of its clock tree, because one clocked at the root would launch
the release before the 4.9 ns tree reaches the flops and fail removal at the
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
     - Packet engines, fabric and lane slices, time base, lane register buses
   * - top cfg
     - ``clk_cfg``
     - ``rst_n``
     - AXI4-Lite slave and top registers
   * - lane registers
     - lane ``clk_core``, always-on
     - ``rst_n``
     - ``lane_regs``, the sequencer and the always-on edge flops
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
``clk_cfg`` to ``clk_core`` request toggles, with margin. ``phy_los`` asserts
the lane link and rx reset synchronizers asynchronously and must stay high for
at least one ``clk_core`` period (8.138 ns). That covers the reset pins'
minimum pulse width (under 1 ns at the slow corner) through the lane's
distribution with margin, so both synchronizers see the same pulse. The link
reset stays asserted until ``phy_los`` has been low for two ``clk_core`` cycles,
and the rx reset until it has been low for two ``clk_rx`` cycles.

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
  reset. The downlink, the playout and the registers are untouched. The
  transmit reset does not include ``phy_los``, so hyperframes keep going out
  and the far end can lock. Both sides of the completed-BF crossing restart
  from zero together.
* A lane disable takes ``lane_running`` low at once. The top sees the flag
  through its own register, so it can still start a packet on either stream
  for a few cycles. The sequencer therefore waits 8 cycles before it trusts
  the idle flags of the two streams, and then waits until neither stream is
  inside a packet. It asserts the datapath, link, rx and tx resets, waits 4
  cycles and closes the clock gate. ``lane_regs`` keeps its contents.
* On enable the sequencer opens the gate, waits 2 cycles, releases the four
  resets and raises ``lane_running`` 3 cycles later. Running does not wait for
  ``clk_tx``. With the clock stopped, the transmit side leaves reset when it
  returns. After a ``MAP`` write the enable waits until the register
  block has finished computing the bases. An enable during the 8-cycle guard
  or the wait for idle streams takes the lane straight back to running. An
  enable after the resets have been asserted lets the disable finish and then
  starts the enable.

The link reset can assert at any point of a ``clk_core`` cycle, so flops that
load from a flop it clears could take different values at that edge. No flop
outside the link reset does, except three single flops on the datapath reset,
each of which loads one flop of the link logic. ``offer_pending`` takes
``fill_done``, set a cycle after a packet's last word is staged,
``ev_ul_overrun`` takes the reader's overrun flag for ``UL_OVERRUNS``, and
``lane_link_up`` takes the synchronized link state for the register file. Each
settles to one value within its cycle, so every later load sees that value. The
staged packet's container, time and last keep follow the fill's registers while
nothing is pending and hold once ``offer_pending`` is set. The fill's own
registers without a reset and the staging buffer also load from the link logic,
but the fill writes them again before any use after a link reset.
``make link-reset-check`` lists every such load in the flattened RTL of the top
and fails on one that ``tests/cases/link_reset_loads.txt`` does not give with
its reason.

After a ``clk_rx`` and ``clk_tx`` stop with loss of lock, the framer acquires
at the first marker after ``phy_los`` falls, at most one hyperframe (66.67 us)
later, and the first uplink packet follows 16 BFs (4.17 us) after that. The
transmit side realigns at the first synchronized hyperframe tick after
``clk_tx`` returns. The lane has resumed within about 71 us of word lock,
against the 133 us allowed. The measured figures are in the verification
results below.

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

The lane follows the same rule on its north edge. Every ``clk_core`` input goes
into a flop at the edge, and every output leaves from a flop of the unit that
drives it (``ul`` stream, ``dl_ready``, status, ``reg_ack`` and ``reg_rdata``),
with no further stage. ``ul_ready`` is the exception. It drives only the load
enables of the ``ul`` output flops, because a registered ready would arrive one
cycle late and the stream could no longer move one beat a cycle. In the top the
``ul_ready`` of each lane comes from a flop of that lane's slice, so the path
stays short. ``phy_tx_data`` and ``phy_tx_k`` come straight from playout's
output flops.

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
     - about 4.9 ns from the chip pin at every flop, top and lanes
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
0.2 ns between target and limit leaves room for the spread of the tree.

The insertion is split between the levels. The top's tree first brings
``clk_core`` to the four lane pins, balanced at an arrival *D*, and then gives
its own flops their delay on their own branch. *D* is one value shared by both
levels' flow settings. Before routing, the top's own way to the lane pins came
out between 0.88 and 1.10 ns from one placement to the next, so the pins are
padded up to a common 1.12 ns, and routing adds about 0.17 ns, which makes *D*
1.29 ns at the slow corner. The lane builds its tree from its own ``clk_core``
pin to a mean of 4.9 − *D* = 3.61 ns, with a limit of 5.1 − *D*. The top's own
flops get their delay from a chain ahead of the top's clock mux, then a trunk
built by hand along the band: a one-dimensional H-tree of three levels to eight
equidistant taps (and one for the flops south of the lanes), on Metal4 and
Metal5 at twice the width and spacing, with a delay chain and a tree of its own
below each tap. On the routed database each tap's chain is sized to the latest
tap, and the chain ahead of the mux is trimmed (whole buffers out where it is
too long, cells swapped for faster or slower ones) until the fabric and
timing-unit port registers centre in their window, 4.8 to 5.1 ns, and the
``clk_cfg`` flops on 4.9 ns. Flat timing then puts every flop, in the top or in
a lane, between 4.680 and 4.995 ns from the chip pin (release 1.1).
``clk_cfg`` reaches no lane, and its delay starts at its mux.

The PHY abuts the block, so its budgets count from the clock at the pin and
each picosecond of ``clk_tx`` insertion comes out of the transmit path. With
2.7 ns of insertion, 1.89 ns remain for the flop and the wire to the south
pins. On the receive side the insertion sets the hold delay that the inputs
need at the fast corner, which sits in the lane's south strip.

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

The lane is a 3:2 rectangle, wider than tall, at 52% utilization as placed.
Utilization counts the standard cells after scan insertion and placement
repair, and the three macros, against the core area. Scan flops, tap cells,
port buffers and repair grow the synthesized cell area *A* by a factor *g*,
taken from the last placed lane before this outline: 807,439 um² synthesized
and 982,082 um² placed, so *g* = 1.216. The outline follows:

* core area = (*g* × *A* + 3 × 150,650 um²) / 0.52, where 150,650 um² is one
  two-port macro (685.49 × 219.77 um)
* width = √(1.5 × core area), height = 2/3 × width

With *A* = 807,323 um² the core is 2,033.8 × 1,357.0 um after rounding to sites
and rows, and with a 5 um margin the die is 2,043.8 × 1,367.0 um (2.79 mm²,
against the limit of 2.86 mm²). The placed lane is at 52.0% and the routed one
at 53.3%, and the floorplan check holds the placed lane to 51% to 53%. The first
outline, sized from *A* alone, was 1,916.6 × 1,283.9 um, and its lane placed at
59.3% and routed at 60.7%. The lower macro row, two
macros and a 60 um channel (1,431 um), does not limit the width.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region (south to north)
     - Contents
   * - South strip, 60 um
     - PHY port flops and the receive hold delay. Receive pins in the west
       half, transmit pins in the east half.
   * - Lower macro row, 219.77 um and a 40 um halo on each side
     - ``u_jbuf0`` and ``u_jbuf1``, MX (pins up), flush with the west and east
       core edges, 535.6 um apart
   * - Central band, 150 um between the halos
     - Port flops of all four SRAM interfaces, framer, demapper, playout
   * - Upper macro row, 219.77 um and a 40 um halo on each side
     - ``u_rxbuf`` at the west core edge, R0 (pins down, facing the jitter
       buffers' pins)
   * - North region, about 548 um
     - Core-side units, ``lane_regs``, stream and register-bus flops under the
       north pins, ``clk_core`` pin at the middle

The regions up to the top of ``u_rxbuf``'s halo stack to 60 + 3 × 40 + 2 ×
219.77 + 150 + 40 = 809.5 um, which leaves 548 um of the 1,357.0 um core for
the north region. Only orientations R0 and MX are used, so macro pins stay on
horizontal edges. Each two-port macro brings its two clocks to the one pin
edge, which faces the central band. The north edge carries 510 pins (176 for
the ``ul`` stream, 175 for ``dl``, 79 for the register bus, 38 for scan, 33 for
local time and 9 others), an average pitch of about 4.0 um. The south edge
carries 37.

Top
---

The four lanes stand in a row 20 um above the south edge, 20 um from the west
and east edges, with 40 um channels between them. The top's width is therefore
2 × 20 + 4 × 2,043.8 + 3 × 40 = 8,335.0 um. Its height is the
20 um below the lanes, the lane height, the 400 um packet-engine band and the
margin, 20 + 1,367.0 + 400 + 5 = 1,792.0 um; the floorplan rounds the die to
8,335.1 × 1,794.2 um. The band is 400 um and not 300 um, because every wire
between the lanes and the engines runs along it: at 300 um, 1,443 nets had to
cross 1,109 tracks in global routing. The first
plan assumed lanes of 1,500 × 1,000 um and a top of 6,200 × 1,350 um, and the
synthesized lane made both larger.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - South strip, 20 um
     - A buffer for each PHY port, with the top's PHY pins directly below
       each lane's
   * - Lane row
     - ``u_lane0`` to ``u_lane3``, west to east, 40 um channels
   * - Packet-engine band, 400 um
     - Depacketizer, packetizer, lane slices, time base, register file and
       ``u_flowctx``
   * - North edge
     - Fabric pins at the middle in a 640 um span (``s_axis`` west of
       ``m_axis``), with ``clk_core``, ``clk_cfg``, ``clk_scan``, ``rst_n`` and
       the top's own scan pins west of them, and each lane's scan pins above
       the lane
   * - West edge of the band
     - AXI4-Lite and timing-unit pins

The fabric's 294 pins need their port flops in the rows right under them, about
47,000 um², with the header shifter and arbiter one stage further in.
``u_flowctx`` (784.48 × 118.78 um, 198.78 um tall with its halos) stands at the
north edge east of the pin span, with its pins toward the header builder. Under
the pins it would leave only 51 um of a 250 um band for those flops, and about
300 nets from the pins would have to cross it on TopMetal1 alone, which offers
239 tracks. Beside the span it fits in the band with room to spare.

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
one of five domains: top core, top cfg, lane core, lane rx and lane tx. A chain
holds at most 600 flops. The chain counts were fixed after the first synthesis
and give every lane 19 chains and the top 92 in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Lane index
     - Top index
     - Measured length (flops)
   * - Lane core, 12 per lane
     - 0 to 11
     - 19 *n* + 0 to 19 *n* + 11 for lane *n*
     - 537 to 538
   * - Lane rx, 4 per lane
     - 12 to 15
     - 19 *n* + 12 to 19 *n* + 15
     - 452 to 453
   * - Lane tx, 3 per lane
     - 16 to 18
     - 19 *n* + 16 to 19 *n* + 18
     - 477
   * - Top core, 15
     -
     - 76 to 90
     - 566 to 567
   * - Top cfg, 1
     -
     - 91
     - 336

The lengths are those of the routed levels. The top first had nine core chains,
and the scan shift check found them 676 to 677 flops long, so it had eleven.
The register stage that was added beside the packet engines for the uplink
intake made those 772 to 773 flops long, so it has fifteen.
The reset synchronizers' flops stay out of the chains: their reset request
comes from a scan flop, whose bits cleared them while a chain shifted. The RTL ties the ``scan_out`` ports to 0, and the flow connects
the chains to them.

Verification
============

The testbench drives all four PHY lanes, the fabric, the timing unit and the
AXI4-Lite port and checks the outputs against a reference model. It drives
every synchronous input 1 ns after the clock edge. Its twelve runs, listed in
``tests/cases/bench_runs.txt``, hold the tests below, several of them in turn
in one run, and all pass on the RTL. In the
``los``, ``resets``, ``disable``, ``window``, ``depth`` and ``regs`` runs, lane
0 carries eight containers in an order other than their index, with varied
widths and start bits, so that packets end with different fills of their last
beat.

The two-port SRAM wrapper carries a simulation check, left out of synthesis,
that fails a run when port B reads a word within one clock period of a port A
write to that word, on either side. At the end of every run it prints each
macro's writes, reads and closest approach of a write and a read of one word.
On lanes 1 and 3 ``clk_tx`` rises just before ``clk_core``, and on lanes 0 and 2
just after.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Case
   * - ``test=workload``
     - Four lanes at full load both ways with eight 60-bit containers. Prints
       ``FIGURE lane_iq_mbps``, the lowest lane and direction IQ rate over
       whole BFs in steady state, and the fabric load each way.
   * - ``test=restart:0`` to ``restart:3`` (one run)
     - One lane's ``clk_rx`` and ``clk_tx`` stop for 20 us at full load, at a
       different phase of the hyperframe for each of lanes 0 to 2, and with
       word lock just after a K28.5 for lane 3. ``clk_tx`` restarts on the
       other side of the ``clk_core`` edge. The other lanes show no sample
       error or drop, and the lane resumes within 133 us of word lock.
   * - ``test=resets``
     - Each reset alone in mid-traffic and at its minimum length, all
       together, from a random state, and an access in the first cycle after
       each reset. A chip reset with ``clk_core`` and ``clk_cfg`` stopped
       holds the PHY outputs at 0, and every lane register reads its reset
       value after each reset
   * - ``test=disable``
     - Lane disable and enable in mid-traffic at several phases, with packets
       on both streams
   * - ``test=window``
     - Presentation window, offsets, frame pulse and local-time wrap. Packets
       at the lower bound, with an offset folded in, in every cycle of a BF,
       alone and behind a full packet, on lanes 3 and 2
   * - ``test=burst``
     - Each lane's 8 downlink packets back to back in lane order, with
       ``m_axis`` back-pressure
   * - ``test=depth``
     - Depth loop with ``clk_tx`` 100 ppm fast, and slots without a packet.
       All eight containers of lane 0 loop, one with its loop off, one
       without packets, and two starved after the first tick, which must not
       be trimmed and keep their last depth. The drift puts lane 0's two
       trims on either side of the ``clk_core`` edge
   * - ``test=regs``
     - Register map and the collisions listed in the interface document
   * - ``test=los``
     - Loss of lock during packets in both directions, and ``phy_los`` pulses
       of 3 ns and 0.4 ns. A K word other than the marker at a hyperframe
       start drops ``link_up``, and a stray K word in the IQ block while
       hunting is not taken as a marker

.. list-table:: Results measured on the RTL
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Figure
     - Limit
   * - ``test=workload``
     - 1843.2 Mbit/s of IQ on each lane and direction, fabric load 56.2% each
       way
     - 1843 Mbit/s
   * - ``test=burst``
     - Longest wait from queueing a packet to its last beat, 499 cycles
     - 512 cycles
   * - ``test=restart:0`` of the run ``test=restart:0,restart:1,restart:2,restart:3``
     - Uplink resumed 37.27 us and playout 35.84 us after word lock
     - 133 us
   * - ``restart:1``, same run
     - Uplink 24.56 us, playout 21.87 us
     - 133 us
   * - ``restart:2``, same run
     - Uplink 11.52 us, playout 7.42 us
     - 133 us
   * - ``restart:3``, same run
     - Uplink 71.55 us, playout 66.23 us
     - 133 us

The other tests cover lane re-enables, gaps and offset changes on the
downlink, the transmit side's alignment, the streams at a lane disable and
short frames.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Case
   * - ``test=reenable``
     - Each lane disabled for 24 us at full load and enabled 36 frames before
       a hyperframe tick, with its last group of downlink packets offered from
       the first cycle in which it takes them. Every BF sent before the
       hyperframe tick must carry zero IQ, and every frame from the
       realignment on is checked.
   * - ``test=gaps``
     - Packets at the lower bound with gaps of 1 to 8 cycles between beats, in
       every cycle of a BF, alone and behind a full packet, and packets with a
       long gap before the last beat, on lanes 3 and 2
   * - ``test=trim``
     - Depth loops of lanes 2 and 3 trimming every hyperframe, with a packet at
       the lower bound checked in the first cycle of a new offset
   * - ``test=giveup``
     - Each lane in turn alone, with the mixed map. ``m_axis`` is held from
       frame 3 of a group until 4 or 10 cycles after the group two later has
       reached the give-up lag, twice per lane. No packet of that group may
       leave, every packet of the next group must, and ``UL_OVERRUNS`` must
       count exactly the packets that did not leave.
   * - ``test=drain``
     - Lane disables with ``m_axis_tready`` low while the lane's packets pile
       up in the top. First all four lanes with eight 60-bit containers, the
       stall starting 100 to 320 cycles after a group of the lane has left,
       the disable 170 to 400 cycles later and ``m_axis_tready`` back 0 to 400
       cycles after that. Then each lane alone, the stall starting at beat 2
       to 8 of its packet. The resets must assert within 128 cycles of the
       later of the disable and the return of ``m_axis_tready``, the transmit
       outputs must then stay 0, ``LANE_STATUS`` must show running and link
       up 0, a ``MAP`` write must take effect and no packet of the lane may
       start later.
   * - ``test=realign``
     - All lanes enabled 44 to 50 frames before a hyperframe tick, at several
       phases of a frame, with packets for three groups offered at once. BF 1
       of the realigned hyperframe is decoded from the PHY words and checked
       field by field, every BF before the tick must carry zero IQ, and every
       frame from the tick on is checked.
   * - ``test=txstop``
     - ``clk_txN`` stops at full load: of 68 and 136 frames less 0 or 1 just
       after a tick, one per lane, six stops of lane 3 of 38 and 106 frames
       with leads of 8 to 46 frames, and on lane 2, with its packets stopped,
       stops of 68 + 5 and 68 + 40 frames that end 4 frames before a tick.
       Zero IQ from the return to the next tick, realignment at that tick, no
       two-port collision and zero IQ in every slot without a packet.
   * - ``test=ltstep``
     - Steps of local time by ``PULSE_OFFSET`` writes, 22 cycles back within a
       frame and 29 cycles back over a frame edge, each followed by packets at
       the lower bound in every cycle of a frame on every lane, then three
       steps of 13 to 16 cycles at full load with slots left empty. Same
       checks as ``test=txstop``.
   * - ``test=trimstop``
     - The depth loops of all four lanes settled at their targets, then one
       lane's ``clk_txN`` stopped for 1,024 frames while the fabric keeps
       sending its packets. The stopped lane must count no trim and keep its
       offsets from the stop to its realignment, the other lanes trim as
       their depths predict, and the stopped lane's loop trims again after
       the realignment.
   * - ``test=txtick``
     - All lanes at full load with leads of 5 to 48 frames, then in three
       rounds three lanes stop ``clk_txN`` across exactly one hyperframe tick
       and return 2, 30 and 60 frames after it. Zero IQ from the first edge
       after the return to the next tick, realignment at that tick, BF 1 of
       the realigned hyperframe checked, no two-port collision.
   * - ``test=frames``
     - Containers of 16, 18 and 20 bits with and without the VLAN tag. Every
       uplink frame must be at least 60 bytes with a zero pad, padded
       downlink frames must play, and padded frames whose length field is
       wrong, zero or longer than the frame must count as length errors.

The restart figures are measured by ``test=restart`` on the RTL. Known weaknesses of the design and of its checks stand
as open rows in the Chinook-FHG design review.

Limitations
===========

* Each lane is built to 4.9 ns less the arrival at its ``clk_core`` pin that
  the top's tree delivers (1.29 ns at the slow corner). Flat timing of the
  routed top puts every ``clk_core`` flop at 4.695 to 5.001 ns and the 651
  fabric and timing-unit port registers at 4.916 to 5.001 ns (release 1.2).
  Flat timing passes in both modes at both corners. The top's registers take
  ``clk_scan`` about 0.1 ns before the lanes' mean at the fast corner and
  after it at the slow one, since the top's scan clock way and the lanes' grow
  by different factors between the corners; the top's outputs are padded for
  the difference (shift-mode hold +0.047 ns at the fast corner).
* A lane holds at most 8 containers, so a CPRI link that carries more than 8
  AxC cannot be mapped one flow per AxC.
