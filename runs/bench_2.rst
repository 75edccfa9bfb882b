Bench 2: jitter-buffer collisions, assertions from a random start, and the surviving mutants
============================================================================================

Jitter-buffer word collisions
-----------------------------

A port check in the two-port SRAM wrapper (simulation only, left out of synthesis) fails a run
when port B reads a word within one clock period of a port A write to that word, on either side,
and prints each macro's closest approach at the end of the run. ``test=window`` gained a sweep of
packets at the lower window bound, with an offset folded in, in every cycle of a basic frame,
alone and behind a full packet, on lane 3 (container 4, W = 60, offset -5) and lane 2 (container
6, W = 18, offset -4), with ``clk_tx`` on either side of the ``clk_core`` edge. On the frozen RTL
the check fired 11 times::

   lane 3, container 4, lead 8 + offset -5: first slot 47, checked in cycle 25 at slot count 44
   writer: first word of slot 47 (word 299, also the last 4 bits of slot 46) at 100,522.576 ns
   playout: reads slot 46 from word 299 at 100,530.504 ns, one clk_tx edge later

The writer wrote a packet's first word 14 cycles after its check when alone and up to 19 behind
another packet, and playout read the slot before it in the same window. Trials on copies:

=========================================  ==================
RTL                                        Collisions (window)
=========================================  ==================
frozen                                     11
per-macro read enables only                4
lower bound 5 only                         4
lower bound 4 and per-macro read enables   1
lower bound 5 and per-macro read enables   0
=========================================  ==================

The RTL takes the last row. In all 12 runs there is no collision; the closest approach is
212.9 ns (``test=window``, lane 2 ``u_jbuf1``), and 196.8 ns in the receive buffers. The check
was seen to fail with the bound put back to 3, and with the shared read enable put back.

``test=window`` had also failed in the project's simulator while it passed in Verilator: a test
thread queued a packet on the same ``clk_core`` edge at which the fabric source picks packets up,
and the two simulators ran them in opposite orders. The source now samples 0.1 ns after the
edge, and both simulators give the same figures.

The assertion at lane enable
----------------------------

From ``--two-state=random:1`` on ``fhg_lane``, ``test=disable``, the uplink reader's check that
``ul_valid`` rises only from a pending offer fired in lane 2 at 14,927.092 ns, at the first
LANE_ENABLE write, with ``ul_valid`` = 1, ``offer_pending`` = 1 and ``core_rst_n`` = 0 at power
up. The datapath synchronizer's second stage had powered up at 0, so its reset never fell, and the
simulator applies an asynchronous reset only on an edge; the flops kept their power-up values
until the gated clock's first edge. There ``$rose(ul_valid)`` compared against no earlier sample.
In silicon the reset clears these flops at power-up, and ``lane_running`` is 0, so the top takes
nothing. The assertion was at fault. All 44 RTL assertions are now disabled only while their own
domain's synchronized reset is asserted and skip only the first edge of a run (``$past(1'b1)``).
Verilator from random starts passed 16 of 16 runs and 12 of 12 from all ones; the project's
simulator from random starts passed 12 of 12.

Mutants
-------

``test=disable`` now finds the first-beat cycle at which the top starts discarding a downlink
packet after a disable, and passing one after an enable: 5 cycles apart, as specified, where the
sequencer's two count mutants give 3. ``test=regs`` ends with a marker on lane 0 that stands at
the pins only around a rising edge of ``clk_scan`` in test mode, which catches the rx clock mux's
inverted scan input (LANE_STATUS reads 0x100 where 0x101 is expected). The lane's mutant check
went from 26 to 27 of 30 and from 17 to 19 of 20 in the control draw (``signoff_lane_4``). The
survivors and why they stand are in the design review (C9).

A probe found one more fault, not fixed: after lane 3 was disabled for 24 us and enabled again,
downlink packets taken before playout's first realignment played as zeros. It is listed in the
design review (O6).
