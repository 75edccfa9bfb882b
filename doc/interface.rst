=====================
Chinook-FHG interface
=====================

Chinook-FHG (``fhg_top``) has four CPRI PHY ports on its south edge, an
AXI4-Stream fabric port in each direction on its north edge, and an AXI4-Lite
register port and the timing-unit inputs on its west edge. The ports of the
lane partition ``fhg_lane``, which the top places four times, are listed at the
end. The design behind them is in the Chinook-FHG specification.

Top ports
=========

Budgets are input and output delays outside the block. The fabric and
timing-unit budgets count from the mean clock arrival inside the block, and the
PHY budgets from the clock at the pin. *N* is the lane number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
   * - ``clk_core``
     - 1
     - in
     -
     - 122.88 MHz
   * - ``clk_cfg``
     - 1
     - in
     -
     - 61.44 MHz, rising edges aligned with ``clk_core``
   * - ``clk_rxN``, ``clk_txN``
     - 1
     - in
     -
     - 122.88 MHz, asynchronous
   * - ``clk_scan``
     - 1
     - in
     -
     - 30.72 MHz, ``shift`` only
   * - ``rst_n``
     - 1
     - in
     - async
     - low for at least 100 ns
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk_core``
     - 5.3 ns in
   * - ``s_axis_tkeep``
     - 16
     - in
     - ``clk_core``
     - 5.3 ns in
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - 1
     - in
     - ``clk_core``
     - 5.3 ns in
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk_core``
     - 5.3 ns out
   * - ``m_axis_tdata``
     - 128
     - out
     - ``clk_core``
     - 5.3 ns out
   * - ``m_axis_tkeep``
     - 16
     - out
     - ``clk_core``
     - 5.3 ns out
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - 1
     - out
     - ``clk_core``
     - 5.3 ns out
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk_core``
     - 5.3 ns in
   * - ``tu_frame_pulse``
     - 1
     - in
     - ``clk_core``
     - 4.1 ns in
   * - ``tu_tod``
     - 64
     - in
     - ``clk_core``
     - 4.1 ns in
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 16
     - in
     - ``clk_cfg``
     - 7.3 ns in
   * - ``s_axil_wdata``
     - 32
     - in
     - ``clk_cfg``
     - 7.3 ns in
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``clk_cfg``
     - 7.3 ns in (ignored)
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - 1
     - in
     - ``clk_cfg``
     - 7.3 ns in
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - 1
     - out
     - ``clk_cfg``
     - 7.3 ns out
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 2
     - out
     - ``clk_cfg``
     - 7.3 ns out (always OKAY)
   * - ``s_axil_rdata``
     - 32
     - out
     - ``clk_cfg``
     - 7.3 ns out
   * - ``phyN_rx_data``
     - 16
     - in
     - ``clk_rxN``
     - 3.3 ns in
   * - ``phyN_rx_k``
     - 1
     - in
     - ``clk_rxN``
     - 3.3 ns in
   * - ``phyN_tx_data``
     - 16
     - out
     - ``clk_txN``
     - 3.3 ns out
   * - ``phyN_tx_k``
     - 1
     - out
     - ``clk_txN``
     - 3.3 ns out
   * - ``phyN_los``
     - 1
     - in
     - async
     - high for at least one ``clk_core`` period (8.138 ns)
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - ``clk_scan``
     - 8.138 ns in, ``shift`` only, tied low in ``func``
   * - ``scan_in``, ``scan_out``
     - 88
     - in, out
     - ``clk_scan``
     - 8.138 ns in and out, ``shift`` only. Chains 19 *N* to 19 *N* + 18
       belong to lane *N*, 76 to 86 to the top's core and 87 to its
       ``clk_cfg`` domain.

Fabric port
===========

Both streams carry whole Ethernet frames without FCS, byte 0 first in
``tdata[7:0]`` of the first beat. Byte 16 *m* + *i* of a packet is in
``tdata[8i+7:8i]`` of beat *m*. ``tkeep`` is all ones except on the last beat,
where it is contiguous from bit 0.

On ``m_axis`` a packet goes out only once it is complete. From its first beat to
its ``tlast`` beat, ``m_axis_tvalid`` stays high, and a beat changes only after
``m_axis_tready`` has taken it. Packets of different lanes follow in round-robin
order of the lanes that have one ready, and each lane's packets leave in the
order they were captured.

On ``s_axis`` you may leave gaps inside a packet. ``s_axis_tready`` falls only
while the lane that a packet addresses has no room for it at the packet's first
beat, or while the internal pipeline is full. Packets are never dropped for
lack of room.

Packets
=======

.. list-table::
   :header-rows: 1

   * - Bytes
     - With VLAN tag
     - Field
   * - 0 to 5
     - 0 to 5
     - Destination MAC, byte 0 = MAC[47:40]
   * - 6 to 11
     - 6 to 11
     - Source MAC, from ``SRC_MAC_HI`` and ``SRC_MAC_LO``
   * -
     - 12 to 15
     - 0x8100 and the TCI from ``VLAN_TCI``
   * - 12 to 13
     - 16 to 17
     - EtherType 0xFC3D
   * - 14
     - 18
     - RoE subType, from ``ROE``
   * - 15
     - 19
     - flowID
   * - 16 to 17
     - 20 to 21
     - length, payload bytes, big-endian
   * - 18 to 21
     - 22 to 25
     - orderingInfo, big-endian, [31:24] = 0, [23:0] = time
   * - 22 on
     - 26 on
     - payload, 2 *W* bytes

The payload carries 16 consecutive basic frames of one container of width *W*.
Payload bit *k* is bit *k* mod *W* of the container's field in BF *k* / *W* of
the packet, and field bit *j* is IQ bit start + *j*. IQ bit *i* is bit *i* mod
16 of PHY word 2 + *i*/16. Payload byte *b* holds payload bits 8 *b* + 7 down
to 8 *b*.

On ``m_axis`` (uplink) the flowID is 16 × lane + container and the destination
MAC comes from the flow's context entry. The time is the local time (in
``clk_core`` cycles modulo 9,830,400) of the cycle in which the lane saw the
packet complete. It lies within 1 us after the last PHY word that holds the
packet's bits entered the pins. Uplink packets carry the VLAN tag when ``ROE`` bit 16 is set.
A packet below the Ethernet minimum of 60 bytes (*W* of 16 to 18, or 16 with the
tag) is padded with zero bytes to 60 bytes, and its length field still gives
2 *W*.

On ``s_axis`` (downlink) the time is the presentation time of the packet's first
BF. Bits [4:0] are ignored, and bits [23:5] give its frame number. A packet may
carry a VLAN tag whatever ``ROE`` bit 16 is. The top discards and counts in
``DL_DISCARDS`` a packet whose EtherType (after an optional tag) is not 0xFC3D,
whose subType differs from ``ROE`` bits [7:0], whose flow entry has downlink
valid clear, whose lane is not running, or that carries no payload byte. The
top does not check the destination MAC. The payload is as long as the length
field gives, and the bytes after it, such as the pad of a frame below 60 bytes,
are ignored. The lane drops a packet whose length field is not 2 *W*, or is
longer than the frame after its header, and counts it in ``DL_LENGTH_ERRORS``.
A packet for a container
that is off, or numbered 8 to 15, has *W* = 0 and is always dropped, as late or
early when it lies outside the window and otherwise as a length error.

A downlink packet is accepted when its frame difference *d* lies in the
container's effective window. *d* is the packet's frame number less the current
one, taken modulo 307,200 in the range −153,600 to 153,599. The effective window
runs from max(``win_lo``, 5 − ``offset[c]``) to min(``win_hi``,
50 − ``offset[c]``). A packet below it is late and one above it is early. Both
are dropped and counted in ``DROPS_LATE`` or ``DROPS_EARLY`` and in
``DROPS[c]``. An accepted packet plays its first BF in slot
(slot count + *d* + ``offset[c]``) mod 68, with the offset that its window was
formed with. A slot with no accepted packet plays zero IQ.

The lane looks at the lead again when a packet's last payload beat (the beat
that holds the last byte of the payload's last 16-byte block, counted from its
first byte, or the packet's last beat if that comes first) arrives. The lead is
the number of frames by which the packet's first slot is still ahead of the
slot count. A packet whose last payload beat comes with a lead below 4, or with a
lead of 4 after cycle 6 of the frame (local time bits [4:0] above 6), is dropped
as late, because gaps on ``s_axis`` have used up its lead. It is counted once in
``DROPS_LATE`` and ``DROPS[c]`` and not in ``DL_LENGTH_ERRORS``. A packet
without gaps that passed the check always ends in time.

From a lane enable to the first realignment of its transmit side, the lane
plays zero IQ. A packet accepted in that time plays each of its frames that
falls after the realignment at its presentation time. Its earlier frames are
not sent, and no counter counts them.

Fabric load with headers
------------------------

Headers make the fabric load higher than the payload alone. The table gives the
share of each direction of the port with four lanes at full load. Eight
containers of 60 bits with VLAN tags is the heaviest load that the mapping
table allows.

.. list-table::
   :header-rows: 1

   * - Containers per lane
     - Packet bytes
     - Beats per packet
     - Beats per BF per lane
     - Port load
   * - Payload only
     -
     -
     - 3.75
     - 47%
   * - 8 × 60 bits
     - 142
     - 9
     - 4.5
     - 56%
   * - 8 × 60 bits, VLAN
     - 146
     - 10
     - 5
     - 63%

PHY ports
=========

Each PHY port carries one 16-bit word and a K flag per clock cycle. A basic
frame is 32 words and a hyperframe 256 basic frames. The receive side acquires
at the first word 16'h50BC with K set and checks it again 8,192 words later.

While a lane runs, ``phyN_tx_data`` and ``phyN_tx_k`` send hyperframes without
a break. In BF *x*, word 0 is 16'h50BC with K set when *x* = 0 and
{8'h00, *x*\[7:0\]} with K clear otherwise, word 1 is zero, and words 2 to 31
are the IQ block. All other words have K clear. From the ``clk_tx`` BF strobe to
word 0 at the pins takes at most 6 ``clk_tx`` cycles.

The transmit side realigns to local time at the first hyperframe tick after a
lane enable, a ``clk_txN`` stop or a step of local time, and at any tick that
finds its basic frames more than four words away from those of local time. The
hyperframe in which it realigns goes out without its marker, unless its
counters were still in phase. After a lane
enable the IQ blocks are zero until that realignment. At a step of local time
at a frame pulse, and when the lane sees a ``clk_txN`` stop, the transmit side
drops its alignment. From then to the realignment its IQ blocks are zero and it
reads no jitter-buffer word, while the hyperframes go on without a break as
long as ``clk_txN`` runs. The lane sees a stop within 10 ``clk_core`` cycles
of its start. A stop of less than about 6 cycles can pass unseen, and the next
tick realigns the transmit side if it left it more than four words late. A
downlink packet accepted before the realignment plays only its frames that fall
after it.

Timing unit
===========

``tu_frame_pulse`` is high for one ``clk_core`` cycle at each 10 ms radio-frame
boundary, and ``tu_tod`` gives the number of the frame that starts. At the
pulse, local time is loaded with ``tu_tod[2:0]`` × 1,228,800 +
``PULSE_OFFSET`` and the time of day with ``tu_tod``. The time of day then
advances by one every 1,228,800 cycles. The slot count is never loaded.

Register map
============

Addresses are byte addresses on 16 bits, and data is 32 bits. Every response is
OKAY. Unmapped addresses read 0 and ignore writes. The top's registers ignore
address bits [1:0]. Bits outside the fields read 0, and ``OFFSET`` reads back
as 8 bits. Write strobes are ignored,
so each write writes a whole word. Writes to read-only registers are ignored,
except that a write to a counter clears it. Counters are 32 bits, saturate at
0xFFFFFFFF and reset to 0.

The slave takes one transaction at a time. Reads and writes may be outstanding
together, and when both are presented in the same cycle the write goes first.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Bits (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 0x46484731
   * - 0x0004
     - ``LANE_ENABLE``
     - RW
     - [3:0] one bit per lane (0)
   * - 0x0008
     - ``LANE_STATUS``
     - RO
     - [3:0] link up, [7:4] ``phyN_los`` synchronized, [11:8] running
   * - 0x000C
     - ``SRC_MAC_LO``
     - RW
     - [31:0] source MAC[31:0] (0)
   * - 0x0010
     - ``SRC_MAC_HI``
     - RW
     - [15:0] source MAC[47:32] (0)
   * - 0x0014
     - ``ROE``
     - RW
     - [7:0] subType (0x00), [16] VLAN tag on uplink packets (0)
   * - 0x0018
     - ``VLAN_TCI``
     - RW
     - [15:0] (0)
   * - 0x001C
     - ``PULSE_OFFSET``
     - RW
     - [23:0] (0), must be below 1,228,800
   * - 0x0020
     - ``UL_PACKETS``
     - counter
     - Uplink packets sent on ``m_axis``
   * - 0x0024
     - ``DL_PACKETS``
     - counter
     - Downlink packets delivered to a lane
   * - 0x0028
     - ``DL_DISCARDS``
     - counter
     - Downlink packets discarded by the top
   * - 0x002C
     - ``UL_DISCARDS``
     - counter
     - Uplink packets discarded because their flow is not enabled
   * - 0x0030
     - ``FLOWCTX_ADDR``
     - RW
     - [7:0] entry (0)
   * - 0x0034
     - ``FLOWCTX_DATA_LO``
     - RW
     - [31:0] entry bits [31:0] (0)
   * - 0x0038
     - ``FLOWCTX_DATA_HI``
     - RW
     - [31:0] entry bits [63:32] (0)
   * - 0x003C
     - ``FLOWCTX_CMD``
     - RW
     - Bits [1:0] give the command: 1 reads the entry into the data registers,
       2 writes the data registers to the entry, 0 and 3 do nothing. Bits
       [31:2] are ignored. Reads return [0] busy.
   * - 0x0040
     - ``LOCAL_TIME``
     - RO
     - [23:0] local time
   * - 0x0044
     - ``TOD_LO``
     - RO
     - [31:0] time of day
   * - 0x0048
     - ``TOD_HI``
     - RO
     - [31:0] time of day [63:32]

.. list-table:: Flow-context entry (``u_flowctx``, one per flowID)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [47:0]
     - Uplink destination MAC
   * - [55:48]
     - Uplink packet count, advanced by one for each uplink packet of the flow,
       modulo 256
   * - [56]
     - Uplink enable. When 0, the flow's packets are drained from the lane,
       discarded and counted in ``UL_DISCARDS``.
   * - [57]
     - Downlink valid
   * - [59:58]
     - Downlink lane
   * - [63:60]
     - Downlink container

The flow context is not cleared by reset. You must write each entry before you
enable a lane, with uplink enable and downlink valid clear in the entries that
you do not use.

Lane *n* (0 to 3) occupies 0x1000 × (*n* + 1) to 0x1000 × (*n* + 1) + 0xFFF.
Container registers exist for *c* = 0 to 7, and those for *c* = 8 and above are
unmapped, as is every address whose bits [1:0] are not 0. The lane's registers
keep their values while the lane is disabled, and the lane answers accesses
then too.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 12 20 10 58

   * - Offset
     - Name
     - Access
     - Bits (reset value)
   * - 0x000
     - ``WINDOW``
     - RW
     - [7:0] ``win_lo`` (3), [15:8] ``win_hi`` (50), signed frames. Reads
       0x00003203 after reset.
   * - 0x004
     - ``DROPS_LATE``
     - counter
     - Late downlink packets, all containers, at the check or at the last
       payload beat
   * - 0x008
     - ``DROPS_EARLY``
     - counter
     - Early downlink packets, all containers
   * - 0x00C
     - ``DL_LENGTH_ERRORS``
     - counter
     - Downlink packets dropped because the length field is not 2 *W* or is
       longer than the frame, not counting packets dropped as late at their
       last payload beat
   * - 0x010
     - ``UL_OVERRUNS``
     - counter
     - Uplink packets given up because their copy had not ended when the
       lane had completed 31 frames from their first frame, one count per
       container's packet
   * - 0x014
     - ``TRIMS``
     - counter
     - Offset trims by the depth loop, each decision counted, also one that
       the clamp leaves without effect
   * - 0x100 + 4 *c*
     - ``MAP[c]``
     - RW
     - [8:0] start bit (0), [21:16] width *W* (0, container off). Writes are
       ignored while the lane's ``LANE_ENABLE`` bit is 1 and until its disable
       sequence has ended.
   * - 0x200 + 4 *c*
     - ``OFFSET[c]``
     - RW
     - [7:0] playout offset, signed frames, clamped to −32 to 31 (0). The depth
       loop also trims it.
   * - 0x300 + 4 *c*
     - ``DEPTH[c]``
     - RW, RO
     - [6:0] target depth in frames (0), [8] loop enable (0), [22:16] last
       measured depth (RO, 0 after the lane's datapath reset). A depth is
       measured only while the transmit side is aligned to local time.
   * - 0x400 + 4 *c*
     - ``DROPS[c]``
     - counter
     - Late and early downlink packets of container *c*, late ones at the
       check or at the last payload beat

The enabled fields of a lane's ``MAP`` must have even start and width, lie
inside the 480 IQ bits and not overlap.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI4-Lite write and read presented in the same cycle
     - The write is done first, so a read of the same address returns the new
       value.
   * - A counter's event and a write to that counter in the same cycle
     - The clear wins and the event of that cycle is lost. The counter reads 0.
   * - A write to ``OFFSET[c]`` and a depth-loop trim of container *c* in the
       same cycle
     - The write wins and the trim is lost. ``TRIMS`` still counts the trim.
   * - A write to ``OFFSET[c]`` or ``WINDOW`` while the lane runs
     - The effective window follows one cycle after the write lands. Packets
       checked earlier keep their slots.
   * - A write to ``MAP[c]`` while the lane's ``LANE_ENABLE`` bit is 1 or its
       disable sequence is running
     - Ignored, with an OKAY response. Read ``MAP[c]`` back to confirm a write.
   * - ``LANE_ENABLE`` bit set shortly after a ``MAP`` write
     - The enable waits until the lane has computed its buffer bases from the
       new table, then proceeds.
   * - A register access to ``u_flowctx`` while a packetizer read-modify-write
       is in progress
     - The access waits with ``FLOWCTX_CMD`` busy. The packetizer's write lands
       first. A register write to the same entry lands after it and wins on
       every field, the count included, and a register read returns the entry
       as the packetizer left it.
   * - A register write to an entry and a downlink lookup of that entry
     - The order is free. The packet sees the whole old entry or the whole new
       one, never a mix.
   * - A write to ``FLOWCTX_ADDR``, ``FLOWCTX_DATA_LO``, ``FLOWCTX_DATA_HI`` or
       ``FLOWCTX_CMD`` while busy is 1
     - Ignored. Wait for busy to clear before the next command.
   * - A downlink lookup and a packetizer access on the flow-context port
     - The lookup goes first and the packetizer waits. Nothing is visible at
       the ports beyond the delay.
   * - A downlink packet for a lane that is disabled or not running
     - Discarded by the top and counted in ``DL_DISCARDS``.
   * - Lane disabled while a packet of that lane is on a stream
     - A packet whose first beat has passed finishes whole, in both
       directions. Later downlink packets for the lane are discarded and
       counted. A staged uplink packet that has not started is lost without a
       count.
   * - ``LANE_ENABLE`` bit set again before the disable sequence ends
     - While the lane still waits for its streams to become idle, it goes
       straight back to running without a reset. Once the lane resets have
       been asserted, the disable completes and the lane is then enabled
       again.
   * - Loss of lock during an uplink packet
     - A packet already on the ``ul`` stream or on ``m_axis`` finishes whole, and
       a staged packet stays offered. Frames not yet staged are lost and no
       partial packet is offered.
   * - Hyperframe marker missing at the confirmation
     - The framer hunts again, and the demapper resumes at the next marker
       from where it stopped. The uplink packet in progress can hold frames
       from before and after the lost sync. Packets already offered stand.
   * - Loss of lock during a downlink packet
     - No effect. The packet is checked, written and played, and the lane keeps
       transmitting.
   * - Downlink writer and playout on one jitter-buffer word
     - They never meet within a clock period, because the effective window
       keeps a packet's slots 5 to 65 frames ahead of the slot count, a
       packet that ends too late is dropped at its last payload beat, and playout
       reads only the words that hold its field. This holds while ``clk_tx``
       runs at the ``clk_core`` frequency, with gaps on ``s_axis`` and packets
       checked in the cycle after an ``OFFSET[c]`` write or a trim included.
   * - A downlink packet checked in the cycle after an ``OFFSET[c]`` write or
       a trim
     - Its window and its first slot both take the offset from before the
       change.
   * - An uplink packet whose copy has not ended 31 frames after its first
       frame, while ``m_axis`` is held
     - Given up and counted once in ``UL_OVERRUNS``. A packet already copied
       is offered whole once the port moves.
   * - ``PULSE_OFFSET`` written between pulses
     - The new value is used from the next pulse.
   * - A write to ``SRC_MAC_LO``, ``SRC_MAC_HI``, ``ROE`` or ``VLAN_TCI``
       while uplink packets are built
     - Each header field of a packet built then takes the old or the new
       value.
   * - Two or more lanes with a packet ready
     - Granted round robin. The order between lanes is free, and each lane's
       packets keep their order.

Resets at the ports
===================

Every reset asserts at once. While the logic behind a port is in reset, the port
accepts no transfer. A transfer that you offer in the first cycle after a reset
ends is taken normally, though ready may still be low in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Reset
     - Minimum length
     - During
     - Right after
   * - ``rst_n``
     - low for 100 ns
     - ``s_axis_tready``, ``m_axis_tvalid``, all AXI4-Lite ready and valid
       output, and ``phyN_tx_data`` and ``phyN_tx_k`` are 0. PHY words and the
       timing unit are ignored.
     - The core side releases on the second ``clk_core`` edge after ``rst_n``
       rises and the register side on the second ``clk_cfg`` edge. Registers
       hold their reset values and all lanes are disabled, so their PHY outputs
       stay 0 and their downlink packets are discarded and counted. Local time
       counts from 0 until the first ``tu_frame_pulse``.
   * - ``phyN_los``
     - high for one ``clk_core`` period (8.138 ns). The lane stays in reset
       until ``phyN_los`` has been low for 2 ``clk_core`` and 2 ``clk_rxN``
       cycles.
     - PHY words of lane *N* are ignored, link up is 0 and ``LANE_STATUS``
       shows the loss of lock. No new uplink packet is staged. The downlink,
       ``phyN_tx_data`` and the registers go on unchanged.
     - The framer hunts for the marker. The first uplink packet of the lane
       leaves 16 BFs after the marker is found.
   * - Lane disable (``LANE_ENABLE`` bit cleared)
     - the disable sequence: at least 8 ``clk_core`` cycles until both streams
       are idle, then the resets assert and the gate closes 4 cycles later
     - Running is 0 at once, and the lane gets no new grant and no new downlink
       packet. A packet already started on either stream finishes. After the
       sequence ``phyN_tx_data`` and ``phyN_tx_k`` are 0. The lane's registers
       stay readable and writable.
     - On enable, the gate opens, the resets release 2 cycles later and
       running rises 3 cycles after that. Running does not wait for
       ``clk_txN``. With the clock stopped, the transmit side leaves reset
       when it returns. Transmit starts at BF 0 word 0 with
       zero IQ and realigns at the first hyperframe tick. Downlink packets
       accepted before the realignment play their frames from it on.

Lane ports
==========

``fhg_lane`` has ``parameter int NUM_AXC = 8``. Every north output on
``clk_core`` leaves from a flop, and every north input goes into a flop at the
lane edge, except ``ul_ready``, which drives only the load enables of the
``ul`` output flops. The lane's constraints give the outside 60% of the period
(4.883 ns). The south ports take the PHY budgets from the clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Port
     - Width
     - Dir
     - Edge, clock
     - Use
   * - ``clk_rx``, ``clk_tx``
     - 1
     - in
     - south
     - PHY clocks
   * - ``phy_rx_data``, ``phy_rx_k``
     - 16, 1
     - in
     - south, ``clk_rx``
     - Received words
   * - ``phy_tx_data``, ``phy_tx_k``
     - 16, 1
     - out
     - south, ``clk_tx``
     - Transmitted words, from flops
   * - ``phy_los``
     - 1
     - in
     - south, async
     - Loss of lock
   * - ``clk_core``, ``rst_n``
     - 1
     - in
     - north
     - Core clock and chip reset
   * - ``lane_en``
     - 1
     - in
     - north, ``clk_core``
     - Lane's ``LANE_ENABLE`` bit
   * - ``lt_time``, ``lt_slot``
     - 24, 7
     - in
     - north, ``clk_core``
     - Local time and slot count
   * - ``lt_hf_tick``, ``lt_bf_tick``
     - 1
     - in
     - north, ``clk_core``
     - Hyperframe and BF start pulses
   * - ``ul_valid``, ``ul_first``, ``ul_last``
     - 1
     - out
     - north, ``clk_core``
     - Uplink stream control
   * - ``ul_ready``
     - 1
     - in
     - north, ``clk_core``
     - Uplink stream ready
   * - ``ul_data``, ``ul_keep``
     - 128, 16
     - out
     - north, ``clk_core``
     - Uplink payload
   * - ``ul_axc``, ``ul_time``
     - 4, 24
     - out
     - north, ``clk_core``
     - Container and capture time, valid with every beat
   * - ``dl_valid``, ``dl_last``
     - 1
     - in
     - north, ``clk_core``
     - Downlink stream control
   * - ``dl_ready``
     - 1
     - out
     - north, ``clk_core``
     - Room for a whole maximal packet
   * - ``dl_data``, ``dl_keep``
     - 128, 16
     - in
     - north, ``clk_core``
     - Downlink payload, byte 0 in ``dl_data[7:0]``
   * - ``dl_axc``, ``dl_time``
     - 4, 24
     - in
     - north, ``clk_core``
     - Container and presentation time, valid with every beat
   * - ``lane_link_up``, ``lane_running``, ``lane_los``
     - 1
     - out
     - north, ``clk_core``
     - Status, ``lane_los`` synchronized
   * - ``reg_req``, ``reg_write``
     - 1
     - in
     - north, ``clk_core``
     - Register request pulse and direction
   * - ``reg_addr``, ``reg_wdata``
     - 12, 32
     - in
     - north, ``clk_core``
     - Register offset and write data
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - north, ``clk_core``
     - Acknowledge pulse and read data
   * - ``clk_scan``, ``test_mode``, ``scan_en``
     - 1
     - in
     - north
     - Scan shift
   * - ``scan_in``, ``scan_out``
     - 19
     - in, out
     - north, ``clk_scan``
     - Chains 0 to 11 core, 12 to 15 rx, 16 to 18 tx

The ``ul`` stream carries the payload of one packet at a time, byte 0 in
``ul_data[7:0]``. ``ul_valid`` rises only once the packet is staged whole, and
``ul_first`` marks its first beat. After the first beat is taken, the lane
presents a new beat in each cycle in which ``ul_ready`` is high. ``ul_ready``
may fall inside a packet, and ``ul_valid`` then stays high.

The ``dl`` stream carries payload only. ``dl_ready`` is high only when the
lane's staging can take a whole maximal packet (8 beats). The top looks at it
only before a packet's first beat, may leave gaps inside a packet, and never
sees a started packet stalled. ``dl_ready`` counts a packet's beats two or three
cycles after they reach the lane's pins, so the top looks at it for a lane's
next packet no earlier than 4 cycles after the previous packet to that lane
ended.

``lane_running`` falls 3 cycles after ``lane_en``. The top must start no new
packet on either stream later than about 5 cycles after ``lane_running`` falls,
because the lane trusts the idle state of its streams from 8 cycles after its
sequencer began the disable. A packet that the top has started is always
finished.

``reg_req`` is a one-cycle pulse. ``reg_ack`` is a one-cycle pulse exactly 3
cycles later, with ``reg_rdata`` valid in the same cycle. The top issues no new
request before the acknowledge. The lane's always-on register block answers
while the lane is disabled.
