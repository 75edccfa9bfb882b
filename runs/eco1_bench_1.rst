ECO 1 bench 1: lane re-enable, gaps on s_axis and trimmed offsets
=================================================================

Runs
----

Three bench runs were added as a patch in ``eco/`` and run with ``make eco-bench``, which copies
the sources to ``build/eco1/released`` (released RTL, patched tests) and ``build/eco1/patched``
(patched RTL and tests). ``test=reenable`` disables each lane in turn for 24 us with the other
lanes at full load, enables it about 36 frames before a hyperframe tick, offers the lane's last
group of packets from the first cycle in which the lane takes them (8 cycles after the enable
write), and checks every frame played from the realignment on. ``test=gaps`` sends packets at the
lower window bound with gaps of 1 to 8 cycles in every cycle of a BF on containers 0 (16 bits)
and 6 (18 bits) of lanes 3 and 2, and single packets with a long gap before the last beat.
``test=trim`` runs the depth loops of lanes 2 and 3 to a target of 0 and checks a packet at the
lower bound in the first cycle of each trimmed offset. Lanes 3 and 2 have ``clk_tx`` rising just
before and just after ``clk_core``, and the port check in the SRAM wrapper runs in every run.

Cause of design review O6
-------------------------

The transmit side restarts at slot 0 when a lane is enabled, while the writer places packets by
the slot count, which keeps running. Until the first hyperframe tick the crossed transmit slot
walks the ring at its own offset and clears the flags of each slot it leaves. On lane 1, axc 0::

   209230 ns  set   slots 6..21   (tx slot 1, slot count about 53)
   210882 ns  set   slots 22..37  (tx slot 7)
   215732 ns  clear slot 25       (tx slot 25 -> 26, unaligned, clk_core cycle 26,509)
   218361 ns  clear slot 36       (tx slot 36 -> 22, the jump at the realignment)
   219361 ns  lane 1 playout: axc 0 frame 616451 played 000000000000000, expected 95f42701f5bf755

The packet's data stays in the jitter buffer, but its flags were gone when aligned playout
reached it, so its frames played as zeros. The jump at the realignment clears one more slot. The
same walk lets unaligned playout read words that the writer is filling: 22 port collisions in the
released run. ``test=disable`` did not see this, because it keeps lane 3's downlink off until
playout has realigned and the other lanes' early frames play before their tick.

The other two runs fail as the specification predicted. A packet whose gaps delay its last beat
is still written, after its first slots have been read, and plays in slots the model holds empty.
A packet checked in the cycle after a trim takes its window from the old offset and its slot from
the new one, and lands one frame early.

Fix
---

``eco/eco1_rtl.patch`` clears the slot flags by the slot count while the transmit slot is more
than one slot away from it, and by the transmit slot only on a step of one. Playout reads no slot
before its first realignment. The ingress places a packet with the registered offset that its
window uses, and drops as late a packet whose last beat comes later than a packet without gaps
at the lower bound could end. The interface document's draft section on functional ECO 1 gives
the outcomes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Released RTL
     - Patched RTL
   * - ``test=reenable``
     - FAIL: lanes 1 and 2 play zeros after the realignment (39 errors), 22 port collisions
       while playout is unaligned
     - PASS, 0 collisions
   * - ``test=gaps``
     - FAIL: lane 3 axc 0 frame 616192 played 00000000000475c, expected 0 (empty slot),
       10 errors
     - PASS, closest approach 229.2 ns
   * - ``test=trim``
     - FAIL: lane 2 axc 0 frame 616196 played 00000000000a1b9 (the data of frame 616197),
       expected 00000000000d66c, 68 errors
     - PASS
   * - 12 released runs
     - PASS with the patched tests
     - PASS

Not checked
-----------

The 1 to 8 cycle gaps caused no collision on the released RTL either; most of those packets sit
at a frame edge where the bench leaves the verdict open, so the run checks them only through the
port check. The writer's margin from playout for a short packet whose last beat arrives at the
new limit was not derived. Frames played before the realignment are not checked. The patched RTL
was not synthesized, checked for equivalence or timed, and the runs used the simulator only, not
the sign-off command's Verilator build. The three surviving mutants of the top's draw have no
test yet. A mutant run of the sign-off command on the released sources (its own output folder,
1,040 s) names them::

   survivor 11 (all): rtl/lane/lane_ul_reader.sv:78: u_lane0.u_uplink.u_reader.frames_seen[3] stuck at 0 in 'frames_seen - {read_packet, 4'd0}'
   survivor 13 (all): rtl/top/top_depacketizer.sv:359: u_depacketizer.emit_last stuck at 1 in 'emit && emit_last'
   survivor 96 (control): rtl/top/top_depacketizer.sv:362: bit 2 of 'quiet[lane] - 3'd1' inverted

Survivor 11 moves the give-up of an overrun packet from a lag of 31 frames to 32, and only when
the packet's copy is still running at 31. The draft specification text gives the lag of 31, but a
test must then predict ``UL_OVERRUNS`` exactly, which the bench does not yet do; stall releases 11
to 15 frames into a packet did not catch a copy of the mutant. Survivors 13 and 96 change how long
the depacketizer distrusts a lane's ``dl_ready`` after a packet. Runs of 24 short packets back to
back to one lane passed with copies of 13, of a quiet time of 1 cycle and of a countdown by 3, so
the lane's ready, which reserves a whole maximal packet from its first beat, appears to cover the
quiet time. Neither test was added, since neither was seen to fail.
