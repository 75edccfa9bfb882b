Bench 3: release 1.3's transmit alignment, lane drain, short frames and link reset loads
========================================================================================

Functional ECO 1's RTL and test patches were applied to ``rtl/``, ``model/`` and ``tb/``
(commit ``8cfe9be``), so the bench and the sign-off configurations run on the delivered logic.
Eight faults of that design were then mended, with a ninth of the same cause (the depth loop),
in commit ``22d530f``. Each new test was run with the simulator (``--threads 2``) on commit
``691df4f`` with only the new testbench files copied in ("before"), and on the mended tree.

==============  ===========  =====================================================================
Test            Before       First failing line before, or what failed
==============  ===========  =====================================================================
``realign``     BENCH FAIL   ``lane 0 playout: axc 0 frame 615937 (basic frame 1 after the
                             realignment) played 000000000000000, expected a2a901140dcabfb``,
                             every container of every lane
``txstop``      BENCH FAIL   stops of 68 and 136 frames less 0 or 1: ``did not realign at the
                             hyperframe tick``; six stops of 38 and 106 frames: 39 collisions
                             (``u_lane3.u_downlink.u_jbuf1: word 126 read at 186277.642 ns and
                             written at 186280.820 ns``); stops of 68 + 5 and 68 + 40 frames with
                             no packets: ``axc 0 frame 615994 played 15b177c01079fb6, expected
                             000000000000000 (empty slot)``
``ltstep``      BENCH FAIL   ``u_lane1.u_downlink.u_jbuf1: word 11 written at 205006.358 ns and
                             read at 205013.406 ns``, no realignment, ``axc 1 frame 617475 played
                             00000003dd5e157, expected 000000000000000 (empty slot)``
``trimstop``    BENCH FAIL   ``lane 1 TRIMS reads 8 after the tick in cycle 18631 with clk_tx of
                             lane 1 stopped, expected 0..0``, then 16, 24 and 32 (all four lanes;
                             "before" is the mended tree without the depth loop's mend)
``drain``       BENCH FAIL   ``lane 1: disable sequence not ended 128 cycles after the disable and
                             the return of tready (LANE_STATUS 00000d0f)``, 24 of 91 cases
``frames``      BENCH FAIL   ``uplink flow 0 (lane 0 axc 0): packet of 54 bytes, expected 60``
``txtick``      BENCH FAIL   ``lane 0 playout: basic frame 3 sent before the realignment carries IQ
                             data``, 2,049 errors, two-port collisions on lanes 1 and 3 (closest
                             2.25 ns); "before" is commit ``b69333e``, which has the other mends
==============  ===========  =====================================================================

``txtick`` came after the others. Reading the restart run's log for the results document showed
lane 3, whose clocks return 0.50 us after a hyperframe tick that fell during the stop, running
about two frames behind local time until the next tick: the tick's toggle had waited in playout's
synchronizer and came out at the clock's second edge, after the alignment's clear had released,
so playout realigned to a snapshot a whole stop old. With the return N frames after the tick,
playout read slot count − N, a slot that the writer had filled for 68 − N frames later when
3 ≤ N ≤ 63. Playout now takes no tick in the first three ``clk_tx`` edges after the clear
releases.

All seven pass on the mended tree. Their wall times in the simulator are 0.6 s (``frames``) to
5.4 s (``drain``); simulated times 68 us to 713 us. ``make link-reset-check`` stands for the
link reset's loads, which a zero-delay simulation cannot show: on commit ``10e1f07`` (the RTL
before the mend) it lists 61 endpoints with 25 failing and exits 2, on ``22d530f`` 48 endpoints
with 0 failing.

Checks that the checks fail
---------------------------

- ``realign`` with ``read_slot`` reloaded but containers 0 to 3 not read again (a copy of the
  mended RTL): those containers play zero in BF 1.
- ``frames`` with a pad of 0xFF: ``pad byte 54 is ff``. With the depacketizer's odd-count marker
  left out, a frame that carries exactly 2 *W* bytes under a larger length field was taken
  (``DL_LENGTH_ERRORS`` 4 against 5 on lane 0).
- ``trimstop`` on a mutant that records no depth after the first drop of tracking:
  ``lane 2 TRIMS reads 0 ... expected 8..8``.

Sequences
---------

The sign-off command allows at most 12 bench runs, so the new tests share runs:
``reenable,gaps,trim,giveup``, ``realign,txstop,ltstep,trimstop:1`` and ``drain,frames,txtick``.
``+test=drain,los`` failed in ``los`` (``uplink flow 32 (lane 2 axc 0): payload matches no
recent group of 16 frames``). Prints of lane 2's framer and PHY source showed the PHY stream's
own marker reaching the lane 0.53 us after its reset released, before the relock that
``bring_up`` sends 2.6 us after the enable; the lane locked to it as the interface specifies,
and the checker counted groups from the relock. Between the tests of one run every PHY stream
now starts again at BF 0, and ``drain,los``, ``los`` and ``los,drain`` pass. The same gap exists
inside single tests with other starting BF numbers (design review O11).

One run of ``signoff run signoff/fhg_lane.toml --only bench`` failed ``realign,txstop,ltstep``
(``basic frame 189 sent before the realignment carries IQ data``, four times on lanes 1 to 3
after clk_tx stops). It compiled the testbench while ``tb/fhg_test_transmit.svh`` was being
extended, whose last change came five minutes after the run started. The RTL was the same in the
run before it and the two after it, which passed, and the simulation is deterministic, so the
difference lies in the testbench file that it compiled. That file was not kept, so which version
it was is not established.

Function checks on the mended tree
----------------------------------

``make ci-function`` (``signoff run ... --only lock,design,bench,coverage,mutants -j 8`` on both
levels): lock, design (14 of 14), bench (18 and 25 items), coverage and mutants PASS. The 12 runs
take 92 s in all in Verilator (the command notes that over 40 s slows gate simulation and
mutants). Lane mutants: 28 of 30 caught on the full draw (3 proved equivalent, 1 set aside) and
19 of 20 on the control draw. The survivors are the odd-word select held at 1 and a ring-base bit
held during a ``MAP`` write (both in design review C9), and ``lt_hf_tick`` inverted in the logic of
the tick launch's slot snapshot, which then follows ``lt_slot`` between ticks and still holds the
tick's slot when the transmit side reads it three cycles after the tick (O4).

Top mutants on the same run: 28 of 30 and 19 of 20. Two survivors are the depacketizer's quiet
countdown (O4): ``emit_last`` held at 1 in its logic, and bit 2 of its decrement inverted. The
third, ``u_lane0.u_tx_mux``'s ``clk_func`` inverted, runs lane 0's transmit logic on the falling
edge of ``clk_tx``, and the PHY monitor sampled only at rising edges, so the words still arrived in
order. The monitor now also fails a run when a transmit word changes between a falling and the
next rising edge of ``clk_tx`` (a change to 0, which a lane reset makes at any time, and test
mode, where the transmit logic runs on ``clk_scan``, are let pass). With ``clk_tx`` inverted at
the lane's transmit clock mux (a copy of the RTL), ``test=workload`` failed with 41 such errors,
the first ``lane 1 transmit: word 50bc k 1 changed between the falling and the rising edge of
clk_tx (0000 k 0 at the falling edge)``; all 12 runs pass on the RTL with the check.

