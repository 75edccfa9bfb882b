Flat timing 4: extraction with the technology's via resistance, and a balanced scan clock
=========================================================================================

After flat_timing_3 three misses were left: setup in the top's packetizer intake at sign-off
(-0.077 ns, where the flow read +0.003 ns on the same layout), hold into the lanes' loss-of-lock
synchronizers and at the top's outputs in scan shift (-0.557 ns slow, -0.226 ns fast), and hold at
the fabric inputs at the fast corner (-0.039 ns). Each was traced to its cause before the next
layout. Every layout of this record was built from the same synthesized netlists in minutes, so the
whole chain was repeated after each change.

Causes
------

Extraction. The platform's estimate settings, which every stage sources, write their own figures
over the database's layer resistances, and the flow's extraction reads them from there::

   before setRC.tcl: Via1 20.0   Metal2 0.103
   after  setRC.tcl: Via1 0.002  Metal2 5.07e-10

Sign-off extracts the same layout with the technology LEF's 20 ohm a via cut, so every routed
figure of the flow was optimistic, most on the long wires between the lanes' uplink slices and the
packetizer. ``extract_routed`` in ``flow/setup.tcl`` now puts the LEF's figures back before
extraction. With it the routed top's clock trees came out 0.34 ns (lane pins) and 0.38 ns (the
top's own flops) later than the placement estimates that size them, so the allowances in
``flow/fhg_top.cfg.tcl`` were set again from this run.

Scan clock. In shift mode clk_scan reached the lane pins between 0.69 and 1.91 ns and the top's
own registers at a mean of 2.21 ns, while each lane's registers lie about 2 ns behind its pin::

   u_lane0 pin 1.912 mean 3.996      u_lane1 pin 0.691 mean 2.794
   u_lane2 pin 1.258 mean 3.210      u_lane3 pin 1.684 mean 3.662
   top registers 1.712 to 2.308, mean 2.212

Ports are timed from the mean arrival of all registers, so outputs launched by the top's early
registers missed hold by 0.36 ns. Loss of lock was also timed as a shift-mode data input, where
the functional constraints and the lane's own bound it like the reset.

Fabric inputs. Flat timing takes the mean arrival over the lanes' registers too, which at the fast
corner lies up to 0.35 ns before the top's own, and the input slice registers had been repaired
against the top's mean with 0.05 ns in hand.

Fixes
-----

- Routed extraction with the LEF's resistances (above).
- The shift hold stage pads the early lane pins up to the latest one, then builds a chain of
  sg13g2_buf_4 ahead of the scan inputs of the top's clock muxes until the top's registers reach
  the lanes' mean (latest pins plus the lane's own latency, which ``flow/views.tcl`` now writes
  out: 1.862 ns). The result: lane pins 1.807 to 2.125 ns, top registers 3.793 ns against the
  lanes' 3.790 ns, a chain of 15 buffers.
- Flat timing applies the lane's own hold cut on ``phy_los`` (set_false_path -hold from the port
  in the lane's constraints) through each instance's pin, as it already applied the lane's clock
  exceptions. Bounding ``phy*_los`` in the top's shift constraints instead passed flat timing, but
  those exceptions match no path in the synthesized top, and its early sign-off failed on them.
- The lane's tree aims at 4.9 ns again (4.8 before), and the top's allowances follow the
  corrected extraction.
- Routed hold keeps 0.16 ns in hand at the top (0.05 before), scan-shift hold 0.05 ns, and setup
  is repaired once more after the hold buffers, with 0.1 ns in hand.

Results
-------

``make flat-timing`` on the final layouts, each mode and corner in a session of its own. The
middle column is the layout with loss of lock bounded in the top's shift constraints; the last is
the final one, rebuilt after that constraint was taken back:

===================================  ===============  ===============  ===============
Figure (slow corner unless named)    flat_timing_3    intermediate     flat_timing_4
===================================  ===============  ===============  ===============
func setup WNS (ns)                  0.003            0.097            0.106
func hold WNS, fast (ns)             −0.039           0.023            0.054
shift hold WNS, slow / fast (ns)     −0.557 / −0.226  0.217 / 0.035    0.222 / 0.042
shift removal WNS, slow / fast (ns)  −0.143 / −0.077  1.132 / 0.415    1.132 / 0.415
clk_core min / mean / max (ns)       4.632 / 4.786    4.704 / 4.881    4.597 / 4.769
                                     / 5.059          / 5.090          / 4.935
clk_core skew (ns)                   0.427            0.387            0.338
clk_cfg max (ns)                     5.038            4.970            4.951
fabric and timing-unit registers     4.906 to 5.059   4.924 to 5.061   4.775 to 4.914
clk_rx / clk_tx max (ns)             1.471 / 1.422    1.504 / 1.431    1.504 / 1.431
verdict                              FAIL, 5 misses   PASS             FAIL, 2 misses
===================================  ===============  ===============  ===============

The final layout's misses: 15 of the 651 fabric and timing-unit port registers sit between 4.775
and 4.800 ns, under the window of 4.8 to 5.1 ns. Its clock chain came out one stage (0.123 ns)
shorter than the intermediate's, and the routed trunk ahead of the split 0.10 ns faster. A chain
one stage longer, tried next, put the top's flops at 5.030 to 5.228 ns, since the trunk then came
out 0.15 ns slower, so the window is not met by the chain's length alone.

Sign-off's slack check on the final top layout (``--only slack,electrical,clocks,sdc,exceptions``):
setup +0.110 ns, hold +0.174 ns, and the other checks pass. The lane: setup +0.377 ns, hold
+0.096 ns.

Runs on the way, each judged by flat timing or sign-off's slack check: the first balanced layout
with the old extraction passed every slack figure but read -0.077 ns setup at sign-off; with the
extraction corrected the top's flops came out at 5.325 ns (limit 5.1) until the allowances were
reset; aiming the top at 4.9 ns left 223 port registers below 4.8 ns; aiming it at 4.95 ns met
them but missed hold at the fabric inputs by 0.054 ns (fast), and a hold margin of 0.12 ns by
0.020 ns; 0.16 ns met it, but its shift-mode buffers on m_axis_tready cost 0.0003 ns of
functional setup at sign-off, until shift hold got a margin of its own.

Not checked: the typical corner in flat timing. Open: the port register window above.
