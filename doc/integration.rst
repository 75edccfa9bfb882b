===============================
Chinook-FHG integration notes
===============================

Chinook-FHG is delivered as one hard block, ``fhg_top``, which contains the
four placed instances of the lane partition ``fhg_lane``. You instantiate
``fhg_top`` once per gateway, with no parameters. Its ports, packet format and
registers are given in the Chinook-FHG interface document.

Placement
=========

The block is 7,824.4 × 1,711.0 um: four lanes of 1,916.6 × 1,283.9 um in a
row with 40 um channels and 20 um at each end, and a 400 um band above them
for the packet engines. Place it so that the four PHYs abut its south edge,
where the pins of lane *N* lie directly below the lane. The fabric port is at
the middle of the north edge, with ``s_axis`` west of ``m_axis`` and the clock
and reset pins west of them. The AXI4-Lite and timing-unit pins are on the west
edge.

Power enters on TopMetal2. The block's static IR-drop budget of 3% per rail is
spent inside it (1.5% in the lanes and 1.5% in the top) and assumes the nominal
supply at its TopMetal2 straps.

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

Resets and test pins
====================

``rst_n`` is asynchronous and active low. Hold it low for at least 100 ns. You
may release it in any cycle, because each domain synchronizes the release on
its own clock.

``phy0_los`` to ``phy3_los`` come from the PHYs and are asynchronous. Drive a
lane's input high whenever its PHY has lost word lock, and low once lock is
back. A pulse of any length resets that lane's receive side.

Tie ``test_mode`` and ``scan_en`` low in functional operation. In scan shift
both are 1, all domains run on ``clk_scan`` and the 88 chains connect
``scan_in`` to ``scan_out``. Chains 19 *N* to 19 *N* + 18 run through lane *N*
(12 core, 4 rx and 3 tx chains), and their pins lie on the north edge above
the lane. Chains 76 to 86 hold the top's ``clk_core`` flops and chain 87 its
``clk_cfg`` flops, with pins beside the fabric port. No chain is longer than
600 flops.

Timing unit
===========

Drive ``tu_frame_pulse`` high for exactly one ``clk_core`` cycle at each 10 ms
radio-frame boundary, with ``tu_tod`` holding the number of the frame that
starts. Both have an input delay of 4.1 ns. With pulses exactly 1,228,800
cycles apart, each pulse leaves local time unchanged. A pulse at another
spacing steps local time, but the jitter-buffer slot count is never moved by
it. ``PULSE_OFFSET`` sets the phase of local time against the pulse.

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
no partial packet is sent. The lane keeps transmitting whatever its jitter
buffer holds, so the far end can keep or regain lock. The other lanes are not
affected.

When lock returns and ``phyN_los`` falls, the receive side acquires at the next
hyperframe marker and sends its first uplink packet 16 basic frames later. The
transmit side realigns to local time at the first hyperframe start after its
clock returns. The hyperframe in which it realigns goes out without its
marker. The lane has resumed within two hyperframes (133 us) of word lock, and
the restart runs on the RTL measured at most 71.54 us. You need not write any
register.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``fhg_lane`` and ``fhg_top``, the top with its four lanes
   * - LEF
     - Abstracts of ``fhg_lane`` and ``fhg_top``
   * - Liberty
     - Timing models of ``fhg_lane`` and ``fhg_top`` for the slow corner
       (1.08 V, 125 C) and the fast corner (1.32 V, −40 C)
   * - Netlist
     - Verilog netlists of both levels, with scan chains
   * - SPEF
     - Parasitics of both levels, one file per corner
   * - SDC
     - Constraints of both levels for each mode, ``func`` and ``shift``

The Makefile builds the lane's views from a checkout. The top has been taken
only as far as its first clock tree, so its views are not yet built. runs/
lists the layout runs and their figures.
