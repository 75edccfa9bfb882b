=============================
Chinook-FHG integration notes
=============================

Chinook-FHG is delivered as one hard block, ``fhg_top``, which contains the
four placed instances of the lane partition ``fhg_lane``. You instantiate
``fhg_top`` once per gateway, with no parameters. Its ports, packet format and
registers are given in the Chinook-FHG interface document.

Every figure taken from a layout names its source file and line. The files
are the reports and logs of each level's build (``build/fhg_lane``,
``build/fhg_top``) and of the flat timing of the top with its four lanes
(``build/flat``), and the figures are read again from them after each layout.

Placement
=========

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Outline
     - Source
   * - Lane
     - 2,043.76 × 1,367.02 um, 52.0% utilization as placed
     - lane floorplan stage and floorplan check (``lane_route_8``)
   * - Top
     - 8,335.12 × 1,794.16 um, lanes at x = 20.00, 2,103.76, 4,187.52 and
       6,271.28 um, y = 20.00 um, all R0
     - top floorplan stage (``top_route_3``)

The top is 20 um + four lanes + three 40 um channels + 20 um wide, and 20 um +
the lane height + the 400 um packet-engine band + 5 um tall, rounded to sites
and rows. Place the block so that the four PHYs abut its south edge, where the
PHY pins of lane *N* lie directly below the lane.

Pins
----

Every signal pin is on Metal4, except the west edge pins, which are on Metal3.
No pin is on the east edge of the top or on the west and east edges of the
lane.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Edge
     - Pins
     - Source
   * - Top, south
     - ``phyN_rx_data``, ``phyN_rx_k``, ``phyN_los``, ``clk_rxN``,
       ``phyN_tx_data``, ``phyN_tx_k`` and ``clk_txN`` below lane *N*, each
       behind one buffer in the 20 um strip under the lane
     - top ``final.def``
   * - Top, north, middle
     - ``s_axis_*`` at x = 4,034.10 to 4,171.02 um, then ``m_axis_*`` at
       4,171.86 to 4,486.86 um
     - top ``final.def``
   * - Top, north, west of the fabric pins
     - ``clk_core``, ``clk_cfg``, ``clk_scan``, ``rst_n``, ``test_mode``, and
       ``scan_in`` and ``scan_out`` 76 to 87, at x = 3,802 to 3,851 um
     - top ``final.def``
   * - Top, north, above each lane
     - ``scan_in`` and ``scan_out`` 19 *N* to 19 *N* + 18 over lane *N*, and
       ``scan_en`` over lane 0 at x = 957.18 um. Over lanes 1 and 2 the scan
       pins share the edge with the fabric pins.
     - top ``final.def``
   * - Top, west
     - ``s_axil_*`` and ``tu_*`` above the lane row, y = 1,397 to 1,788 um
     - top ``final.def``
   * - Lane, south
     - 37 pins. ``clk_rx``, ``phy_rx_*`` and ``phy_los`` west of the middle
       (x = 796.64 to 1,021.76 um), ``clk_tx`` and ``phy_tx_*`` east of it
       (1,022.60 to 1,408.16 um)
     - lane ``views/fhg_lane.lef``
   * - Lane, north
     - 510 pins, with ``clk_core`` at the middle (x = 1,021.76 um)
     - lane ``views/fhg_lane.lef``

Layers, keep-outs and halos
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Rule
   * - Lane
     - Signals on Metal1 to Metal5. The abstract blocks Metal1 to TopMetal1
       over the whole lane, so the top routes nothing across a lane below
       TopMetal2.
   * - Lane
     - Each SRAM has a 40 um halo on every side, where the rows are cut. The
       60 um south strip holds the PHY port flops and the receive hold delay.
       The 150 um band between the macro rows holds the SRAM port flops.
   * - Top
     - Signals on Metal1 to TopMetal1, power on TopMetal2. Treat the whole
       block as blocked on Metal1 to TopMetal2.
   * - Top
     - Rows are cut 2 um around each lane. The 40 um channels between the
       lanes and the 20 um margins at the ends keep their rows, for their
       rails, but placement blockages keep cells out of them. Under each lane
       the 20 um strip has rows for the PHY port buffers.
   * - Top
     - ``u_flowctx`` stands at the north edge east of the fabric pins with a
       40 um placement blockage around it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - What the chip must provide
   * - ``clk_core``
     - 122.88 MHz
     - From the chip PLL. The block's tree is built to reach its flops about
       4.9 ns after the pin and never later than 5.1 ns. Balance the fabric's
       port flops to 5.1 ns from the same point, because the 5.3 ns fabric
       budgets assume it.
   * - ``clk_cfg``
     - 61.44 MHz
     - The same PLL divided by 2, with rising edges aligned with ``clk_core``
       at the block's pins. The two are timed as one synchronous family.
   * - ``clk_rx0`` to ``clk_rx3``
     - 122.88 MHz
     - Recovered by each PHY. It may stop on loss of lock.
   * - ``clk_tx0`` to ``clk_tx3``
     - 122.88 MHz
     - Each PHY's transmit clock, of any phase. It may stop while the PHY
       resets.
   * - ``clk_scan``
     - 30.72 MHz
     - Test pin, used only in scan shift

The characterization assumes an ``sg13g2_buf_4`` driving each input and a
10 fF load on each output.

When a lane is disabled, its ``clk_core`` side stops at a clock gate near the
partition's clock root. The lane's register block, enable sequencer and reset
synchronizers stay on an always-on branch, so its registers remain readable and
writable.

``clk_core`` insertion
----------------------

The insertion is split between the levels at the lane's ``clk_core`` pin. The
top's tree brings ``clk_core`` to the four lane pins at one arrival *D*, and the
lane's tree is built from its pin to 4.9 − *D* with a limit of 5.1 − *D*. Both
levels' flow settings hold *D* = 1.29 ns at the slow corner. The top's clock
tree stage aims the lane pins 0.17 ns lower, at 1.12 ± 0.06 ns, because the
extracted wires come out that much slower than the placement estimates. The
top's own flops get their delay on their own branch: a chain ahead of the top's
clock mux, then a trunk of three levels along the band to nine taps, each tap
with a delay chain and a tree of its own (design review C18). On the routed
database each tap's chain is sized to the latest tap, and the chain ahead of
the mux centres the fabric and timing-unit port registers in 4.8 to 5.1 ns.
All figures are at the slow corner, from the release 1.1 layout
(``top_route_8`` in ``runs/top_tree_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 24 26 24

   * - Segment
     - Setting
     - Measured
     - Source
   * - Chip pin to each lane's ``clk_core`` pin (*D*)
     - 1.29 ns, aimed at 1.12 ns before routing
     - 1.075 to 1.083 ns at the clock tree stage; 1.216 to 1.319 ns routed
       and extracted
     - top clock tree stage; ``top_tree_1``
   * - Lane pin to lane flops
     - 3.61 ns, at most 3.81 ns, after a root chain of 16 ``sg13g2_buf_4``
     - mean 3.550 ns, 3.340 to 3.599 ns, skew 0.259 ns
     - lane routed report (``lane_route_8``)
   * - Chip pin to lane flops
     - about 4.9 ns, at most 5.1 ns
     - 4.695 to 4.885 ns
     - ``release_1.2`` (flat timing)
   * - Chip pin to the output of the top's clock mux
     - sized so that the top's flops centre the port registers
     - 3.105 ns
     - ``top_tree_1``
   * - Top's mux to the top's own flops (trunk, tap chains, tap trees)
     - within 0.25 ns of each other
     - 1.80 to 1.89 ns, spread 0.094 ns
     - ``top_tree_1``
   * - Chip pin to the top's own flops
     - about 4.9 ns, at most 5.1 ns, port registers 4.8 to 5.1 ns
     - 4.897 to 5.001 ns, mean 4.941 ns, port registers 4.916 to 5.001 ns
     - ``release_1.2`` (flat timing)
   * - Every ``clk_core`` flop, top and lanes
     - skew at most 0.7 ns
     - skew 0.306 ns, at most 5.001 ns
     - ``release_1.2`` (flat timing)
   * - Chip pin to ``clk_cfg`` flops
     - about 4.9 ns, at most 5.1 ns
     - 4.783 to 4.969 ns
     - ``release_1.2`` (flat timing)

``clk_rxN`` and ``clk_txN`` get no added delay. The top brings them to the lane
pins in about 0.16 ns (top routed report), and flat timing puts every receive
flop within 1.369 ns with 0.065 ns skew and every transmit flop within 1.512 ns
with 0.068 ns skew (``flat_timing_6``; the lane and these clocks' way at the top
are unchanged since, and release 1.2's flat timing reads the same), against 2.7 ns
and 0.5 ns.

PHY budgets
-----------

The PHY abuts the block, so its budgets count from the clock at the top's
``clk_rxN`` and ``clk_txN`` pins, with no board or package delay in between.
The minimum of 0 ns means that PHY data may change right at the clock edge at
the pin. The receive tree's insertion is then covered by hold delay in the
lane's south strip.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 24 18

   * - Path
     - Outside, max and min
     - Left inside
     - Routed top, worst slack
     - Source
   * - ``phyN_rx_data``, ``phyN_rx_k`` in
     - 3.3 ns, 0 ns
     - 4.594 ns plus the ``clk_rx`` insertion
     - hold 0.214 ns (fast); setup passes
     - top routed report (``top_route_4``)
   * - ``phyN_tx_data``, ``phyN_tx_k`` out
     - 3.3 ns, 0 ns
     - 4.594 ns less the ``clk_tx`` insertion
     - setup 1.600 ns (slow); hold passes
     - top routed report (``top_route_4``)

Power
=====

The lane's grid has Metal1 rails, TopMetal1 straps and Metal5 straps over the
SRAMs' Metal4 supply pins. Its supply pins are its TopMetal1 straps, 27 of
``VDD`` and 27 of ``VSS``, each 2.2 um wide at a pitch of 75.6 um, running the
height of the lane (lane ``views/fhg_lane.lef``). The top adds TopMetal2 straps,
4.0 um wide at a pitch of 60 um, across the whole die. Where they cross a lane's
TopMetal1 straps of the same net, the power-grid stage places the vias, so each
lane is fed only from TopMetal2 above it. The TopMetal2 straps are the block's
supply pins. Feed them at the nominal supply.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Level
     - Share
     - Last sign-off figure, ``VDD`` / ``VSS``
     - Source
   * - Lane
     - 1.5%
     - 0.065% / 0.069%
     - lane release run (``release_1.1``)
   * - Top
     - 1.5%
     - 0.102% / 0.112%
     - top release run (``release_1.1``)

Both are static drops with ideal supplies, the lane's at its TopMetal1 pins and
the top's at its TopMetal2 pins. A cell inside a lane sees at most the sum of
the two, 0.181% on ``VSS``, below the chip-level supply at the block's pins.

Resets
======

``rst_n`` is asynchronous and active low. You may release it in any cycle,
because each domain synchronizes the release on its own clock. ``phy0_los`` to
``phy3_los`` come from the PHYs and are asynchronous. Drive a lane's input high
whenever its PHY has lost word lock, and low once lock is back. The lengths
below are those of the Chinook-FHG specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Source
     - Minimum length
     - What it clears
   * - ``rst_n``
     - low for 100 ns
     - Everything: the top's packet engines, fabric and lane slices, time base
       and lane register buses (``clk_core``), the AXI4-Lite slave and top
       registers (``clk_cfg``), and in every lane the register block,
       sequencer, datapath, link, receive and transmit logic. All lanes then
       come up disabled. The flow context is not cleared.
   * - ``phyN_los``
     - high for one ``clk_core`` period (8.138 ns). The link reset holds until
       the input has been low for 2 ``clk_core`` cycles, the receive reset for
       2 ``clk_rxN`` cycles.
     - Lane *N*'s uplink reader and its read position, the completed-frame
       synchronizer, the framer, the demapper and its carry registers. The
       downlink, playout, staged uplink packet and registers are kept.
   * - Lane disable (``LANE_ENABLE`` bit cleared)
     - the disable sequence, at least 8 ``clk_core`` cycles until both
       streams are idle, then 4 cycles until the clock gate closes
     - Lane *N*'s datapath (downlink ingress, writer, valid flags, depth loop,
       uplink staging and stream logic), link, receive and transmit logic. The
       register block keeps its contents.

Scan
====

Tie ``test_mode`` and ``scan_en`` low in functional operation. In scan shift
both are 1, every domain runs on ``clk_scan``, the lanes' clock gates are open
and the reset synchronizers hold their domains out of reset. Each chain stays
inside one partition and one domain and connects ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 16 32

   * - Chains
     - Top index
     - Domain
     - Length (flops)
     - Source
   * - Lane core, 12 per lane
     - 19 *N* to 19 *N* + 11
     - ``clk_core``
     - 537 to 538
     - lane ``scan_chains.txt`` lines 1 to 12
   * - Lane receive, 4 per lane
     - 19 *N* + 12 to 19 *N* + 15
     - ``clk_rxN``
     - 452 to 453
     - lane ``scan_chains.txt`` lines 13 to 16
   * - Lane transmit, 3 per lane
     - 19 *N* + 16 to 19 *N* + 18
     - ``clk_txN``
     - 477 to 478
     - lane ``scan_chains.txt`` lines 17 to 19
   * - Top core, 15
     - 76 to 90
     - ``clk_core``
     - 566 to 567
     - scan shift check on the routed top
   * - Top cfg, 1
     - 91
     - ``clk_cfg``
     - 336
     - scan shift check on the routed top

Every chain holds at most 600 flops. The reset synchronizers' flops stay out of
the chains.

In shift, every data and scan port has 8.138 ns outside, a quarter of the
``clk_scan`` period, counted from the mean ``clk_scan`` arrival inside the
block. The block assumes the following ``clk_scan`` arrivals after its pin, so
clock the tester-side registers at the same times. Routed and extracted, each
corner in a session of its own, midway between early and late (``top_route_16``,
release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk_scan`` to
     - Slow corner
     - Fast corner
     - Source
   * - the lane pins
     - 2.392 to 2.659 ns
     - 0.968 to 1.241 ns
     - routed top
   * - a lane's registers, after its pin (the lane's views)
     - mean 1.766 ns
     - mean 0.731 ns
     - lane views
   * - the lanes' registers, mean
     - 4.309 ns
     - 1.874 ns
     - routed top and lane views
   * - the top's registers, mean
     - 4.385 ns
     - 1.766 ns
     - routed top

Outputs are held against the lanes' registers' mean, with no credit for a
shared clock path, and keep at least 0.03 ns of hold there at both corners
(port hold stage). A tester register clocked up to that much later than the
lanes' mean still captures the previous shift's data. Inputs and the outputs'
setup are timed against the top's register nearest its own mean, as sign-off
times them. Flat timing of the top with its four lanes reads shift hold at
+0.047 ns at the fast corner (``port_hold_1``).

In functional mode the scan ports
have 2.0 ns outside, the delay of a pin wired straight to the tester.

SRAM pins
=========

The wrappers tie the macros' delay and BIST pins as follows. Nothing reaches
the BIST ports from outside the block, so the chip's memory test cannot reach
the 13 SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Tied to
     - Reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - as the kit's datasheet asks
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - selects the functional port
   * - ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
       ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - BIST port unused

The single-port ``u_flowctx`` has the A pins only. Read data goes straight into
flops at the macro edge, because the slowest read access is 6.56 ns for the
two-port macro and 5.15 ns for the single-port one.

Timing unit
===========

Drive ``tu_frame_pulse`` high for exactly one ``clk_core`` cycle at each 10 ms
radio-frame boundary, with ``tu_tod`` holding the number of the frame that
starts. Both have an input delay of 4.1 ns. With pulses exactly 1,228,800
cycles apart, each pulse leaves local time unchanged. A pulse at another
spacing steps local time. The jitter-buffer slot count keeps its value, and
each lane's transmit side sends zero IQ blocks from the step to its
realignment at the next hyperframe tick. ``PULSE_OFFSET`` sets the phase of local time against the pulse.

Bring-up
========

After reset all lanes are disabled and their PHY outputs are 0. Set up the block
in this order:

#. Write the source MAC, ``ROE`` and ``VLAN_TCI``.
#. Write all 256 flow-context entries, because reset does not clear them. Clear
   uplink enable and downlink valid in the entries that you do not use.
#. For each lane, write ``MAP``, ``WINDOW``, ``OFFSET`` and ``DEPTH``.
#. Set the lane's bit in ``LANE_ENABLE``.

The lane starts transmitting hyperframes at once and aligns them to local time
at the next hyperframe start. Its first uplink packets follow once the receive
side has found the hyperframe marker.

To change a lane's ``MAP``, clear its bit in ``LANE_ENABLE`` first. A ``MAP``
write is ignored until the lane's disable sequence has ended, so read the
register back before you enable the lane again.

Loss of lock and restart
========================

When a PHY loses lock, its clocks may stop and ``phyN_los`` rises. The lane's
receive side is reset. A packet already being sent on the fabric finishes, and
no partial packet is sent. While ``clk_txN`` runs, the lane keeps transmitting
whatever its jitter buffer holds, so the far end can keep or regain lock. The
other lanes are not affected.

When lock returns and ``phyN_los`` falls, the receive side acquires at the next
hyperframe marker and sends its first uplink packet 16 basic frames later. The
transmit side realigns to local time at the first hyperframe start after its
clock returns. From the stop to that realignment it sends zero IQ blocks and
reads no jitter-buffer word, and the hyperframe in which it realigns goes out
without its marker unless its counters were still in phase. You need not write any register. The lane has resumed
within two hyperframes (133 us) of word lock, and the four restart runs on the
RTL measured at most 71.55 us. The runs and their figures are in the Chinook-FHG
restart results.

Not checked
===========

* Density. The block carries no metal fill, which is left to chip integration,
  and the sign-off run notes that density was not checked.
* The inside of the kit's SRAMs. DRC and LVS take them as black boxes, the
  bench simulates the kit's behavioural models, and timing comes from the
  kit's Liberty. The result of a write and a read of one word in the same
  cycle is not known, as the interface document states. Run alone through
  the kit's DRC decks, the flow context SRAM (RM_IHPSG13_1P_256x64_c2_bm_bist)
  gives 1,024 ``metal1_pin_Offgrid`` markers: its Metal1 pin shapes lie off
  the 5 nm grid in the kit's own GDS. The lanes' SRAM gives none.
* The kit's extra DRC rule sets on the whole top. The top's sign-off run
  leaves them out, since on the whole die they run longer than a working
  session. ``make drc-windows-top`` runs the kit's main deck and extra rule
  sets on the top's own area in windows (the band, the strip below the
  lanes and the channels, 20 um into each lane); the lanes' insides are
  checked with the extra rule sets by the lane's own sign-off run, and the
  top's TopMetal2 straps and TopVia2 over them by the top's run with the
  main deck alone.
* Scan-shift timing of the top through the lanes rests on the flat timing,
  because sign-off takes only the lane's functional timing model.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``fhg_lane``, and ``fhg_top`` with its four lanes merged in
   * - LEF
     - Abstract of ``fhg_lane``
   * - Liberty
     - Timing models of ``fhg_lane`` for ``func`` and ``shift`` at the slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, −40 C)
       corners
   * - Netlist
     - Verilog netlists of both levels, with scan chains
   * - SPEF
     - Parasitics of both levels, one file per corner
   * - SDC
     - Constraints of both levels for each mode, ``func`` and ``shift``

``make handoff`` builds both levels from a checkout and gathers these views
under ``build/handoff/``. The top has no abstract or timing model of its own.
runs/ lists the layout runs and their figures.
