Top route 1: global routing across the band, first routed top
=============================================================

The top was taken past its clock tree for the first time. Global routing stopped with
GRT-0232 and then GRT-0116:

.. code-block:: text

   [WARNING GRT-1285] 1443 nets must cross the edge of the area from (0.0, 0.0) to (3931.2, 1605.2) um,
   but at these settings the router counts 1109 tracks across it, so the route can't finish.

Cause
-----

The lanes' abstracts block Metal1 to TopMetal1 over them, so every wire between a lane's north
pins and the packet engines runs along the band above the lanes, about 500 signals a lane. The
flow context SRAM takes 120 um of the band's 300 um east of the fabric span. The lane's global
route adjustments (0.65 on Metal2, 0.5 on Metal3) held back a third of the band's horizontal
tracks. Three more faults showed once it routed:

- cut_rows dropped the two rows of the south strip under the lanes, so the PHY port buffers and
  clock input buffers were legalized up to 990 um away (phy3_tx_data[14] at -0.55 ns, with
  0.44 pF on its two nets);
- logic placed in the 40 um channels between the lanes crowded their vertical tracks (390% at
  the north-west corner of u_lane2);
- shift-mode hold into the lanes' scan inputs was repaired on the functional lane models, in
  which no scan pin is timed (-2.24 ns before repair on the shift models).

Fix
---

- Top adjustments of 0.3 on Metal2, 0.1 on Metal3 and Metal4, 0.05 above.
- A band of 400 um (die 7,820 by 1,707 um). The plan's 300 um band and die height are now out of
  date.
- The south strip's rows are made again under each lane after cut_rows, and placement blockages
  keep cells out of the channels beside the lanes (their rows stay for the rails).
- A stage ``shift_hold`` between the tree and global routing repairs shift hold on the lanes'
  shift-mode models (see the lane views), and global routing starts from it.
- Antenna diodes (``sg13g2_antennanp``) beside every lane input and every gate that a lane output
  drives, 2,400 to 2,500 of them, before global routing.

=====================================  ==============  ==================
Figure                                 300 um band     This run
=====================================  ==============  ==================
global route overflow (tracks)         3,782, failed   17 edges over the adjusted capacity, none over the real
router violations                      not routed      0
slow setup WNS / TNS (ns)              not routed      −0.65 / −5.249
hold WNS, func (ns)                    not routed      0.26 slow, 0.08 fast
hold WNS, shift (ns)                   not routed      −0.74 slow, −0.64 fast
=====================================  ==============  ==================

The setup misses at the slow corner are the lanes' rx and tx scan outputs in func mode
(scan_out[52] -0.646 ns; the top's budget counts from an ideal clk_rxN or clk_txN edge, since the
top has no register on those clocks, so the lane's 1.4 ns rx tree is charged to it) and one
packetizer endpoint at -0.004 ns. With the south strip's rows back, the PHY transmit outputs
meet with 2.0 ns (phy0_tx_data[15]), against -0.55 ns before. The shift hold misses remain on
paths into the lane scan inputs after the post-route repair, which reads the functional models.

Sign-off's layout groups on this top (``--only slack,electrical,clocks,placement,routing,antenna``):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  routing      6 of 6 items passed, 168 s
   FAIL  electrical   15 of 19 items passed, 218 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_lane3/clk_scan 3.791 ns (at most 2.507)
           fail slew/func/typ_1p20V_25C: 3 pins over; worst u_lane3/clk_scan 3.048 ns (at most 2.507),
           u_flowctx.u_mem/A_BM[21] 0.5924 ns (at most 0.476)
   FAIL  slack        40 of 42 items passed, 218 s
           fail setup/func/slow_1p08V_125C: -0.20092 ns (at least 0), u_depacketizer.dl_data[118]$_DFF_P_/Q
           to u_lane0/dl_data[118]; 11 of 14045 endpoints miss, by 0.8051 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.65231 ns (at least 0), u_lane2/scan_out[14] to scan_out[52]
   PASS  clocks       13 of 13 items passed, 355 s

Its clock figures were a clk_core latency of 5.192 ns, a clock skew of 0.508 ns and a port skew
of 0.393 ns, over the top's own registers. It times the lanes by their functional models in
both modes, so its shift hold (0.11 ns at the fast corner) does not see the lanes' scan inputs,
which flat timing puts at -0.93 ns.

clk_scan has no buffers on its way to the four lane pins, because the functional constraints
hold it at 0 in every stage that repairs; the shift hold stage now runs ``repair_clock_nets``
on it (not yet judged by sign-off).

Not checked: drc, lvs, power, ir; the kit's stricter antenna deck on the GDS.
