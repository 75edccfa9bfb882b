Release 1.4: the mended RTL laid out again
==========================================

Release 1.4 is the RTL of release 1.3 with functional ECO 1's changes folded in (commit
``8cfe9be``) and eight faults of release 1.3 mended, with a ninth of the same cause (commit
``22d530f``, ``runs/bench_3.rst``), laid out again by the flow from synthesis. It is commit
``925e660``, tagged ``v1.4``.

Layouts
-------

The flow's first run on the folded RTL, before the mends (lane_route_9, top_route_17), closed at
the flow's own routed figures: lane slow setup +0.45 ns and fast hold +0.09 ns, top slow setup
+0.06 ns and fast hold +0.13 ns, and ``make flat-timing`` passed (functional setup +0.090 ns at
the slow corner, hold +0.088 ns at the fast one). So the slot-flag logic that functional ECO 1
had placed by an ECO (``runs/eco1_layout_1.rst``) needed no special placement in a run of the
whole flow, and the mends went into one new run of the flow rather than a second ECO.

The mended RTL's lane (lane_route_10) closed at slow setup +0.33 ns and fast hold +0.02 ns in the
flow's report, in 2.838 mm² at 52.1% utilization as placed, 47,839 synthesized cells. Its first
top (top_route_18) read slow setup +0.06 ns in the flow, but flat timing failed:

.. code-block:: text

   flat: func  slow setup                        -0.023   >= 0               FAIL
   u_depacketizer.dl_data[125]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   1.198   6.387
   rebuffer4785/X (sg13g2_buf_1)                              1.220   7.608
   load_slew19949/X (sg13g2_buf_2)                            1.079   8.687
   rebuffer4787/X (sg13g2_buf_2)                              1.375  10.061
   scan_out[79] (out)                                                10.593
   u_lane3/u_downlink.u_ingress.fifo[5][22]$_DFFE_PP_/CLK     reference, 4.644 ns
   output external delay -2.000, slack -0.023

``scan_out[79]`` ends a top core chain at ``u_depacketizer.dl_data[125]``, whose net also feeds
lane 3's ``dl_data[125]`` pin across the die, and the scan flop and two buffers of the smallest
kinds drove 0.19 to 0.35 pF. The top's own report read +0.411 ns at that output, because its
reference register shares most of the launching register's tree and gives 0.403 ns of
reconvergence credit; flat timing's reference is a lane register and gives 0.031 ns. With the
credit taken off, no other output of the top came within 0.2 ns of failing, while taking it off
every path of the top left 49 endpoints negative, so a repair of the whole top without the
credit was not tried.

The port hold stage already reads each output's functional setup as flat timing does. It now
sizes up the worst path of each output below the guard (0.1 ns) on the same wires, keeps the
stronger cells where they bring the output to the guard, legalizes them with the hold pads and
routes the touched nets again, and fails if any output is left below the guard after routing
(commit ``3122a48``). In top_route_19 it put six cells of ``scan_out[79]``'s path up a size
(``-0.078`` ns estimated, ``1.747`` ns with them), and flat timing passed:

=====================================  ==============  ==============
Flat timing                            top_route_18    top_route_19
=====================================  ==============  ==============
func, slow corner, setup               −0.023          +0.101
func, fast corner, hold                +0.018          +0.018
shift, slow corner, setup              +3.782          +3.782
shift, fast corner, hold               +0.018          +0.018
=====================================  ==============  ==============

The fast hold of +0.018 ns is inside each lane, at ``u_uplink.u_rxbuf`` ``A_DIN[11]`` from the
demapper's ``buf_din[11]``.

The tick guard of commit ``6fa808a`` (``runs/bench_3.rst``, ``test=txtick``) changed the lane, and
the flow ran again. The lane (lane_route_11) closed at slow setup +0.42 ns and fast hold +0.09 ns
in the flow, 51.9% utilization as placed in 2.840 mm². Its top (top_route_20) read slow setup
−0.009 ns at ``s_axis_tdata[109]`` into the depacketizer's input slice in the flow's own report.
The clock trim stage had left it at +0.07 ns after its setup repair; the port buffer that the stage
then puts back on each input and the hold repair after it, which add cells and move none, took the
rest, and no stage after them repairs setup:

.. code-block:: text

   s_axis_tdata[109] (in)                          10.511  (input delay 5.300)
   s_axis_tdata_109__port31122/X (sg13g2_buf_4)    0.154   10.665
   rebuffer28477/Y (sg13g2_inv_2)   0.127 pF       0.320   10.985
   rebuffer28478/Y (sg13g2_inv_8)   0.290 pF       0.355   11.340
   hold28448/X (sg13g2_dlygate4sd1_1)              0.573   11.913
   u_depacketizer.u_input_slice.out_data[109]/D             12.223   required 12.214, slack -0.009

The port hold stage's sizing now covers the fabric inputs too, below a guard of 0.05 ns
(``PORT_SETUP_INPUTS``, ``PORT_INPUT_SETUP_GUARD``), and never sizes a hold cell. In top_route_21
it put the port buffer, the inverter and the capture flop up a size (+0.266 ns estimated on the
same wires); the flow then read slow setup +0.06 ns elsewhere. On a probe of the same change the
path's fast hold went from +0.423 to +0.359 ns. Flat timing of lane_route_11 and top_route_21:
functional setup +0.086 ns and hold +0.095 ns, shift setup +4.023 ns and hold +0.061 ns,
``clk_core`` at 4.745 to 5.005 ns (skew 0.260 ns), the port registers at 4.913 to 4.969 ns,
``clk_rx`` at most 1.399 ns (skew 0.085 ns) and ``clk_tx`` at most 1.443 ns (skew 0.076 ns): PASS.

Figures recorded before the release
-----------------------------------

The record check compares a whole run's main figures with ``runs/signoff.csv``. A run of the
figure groups with ``--record`` (bench, size, placement, routing, power, slack, constrained,
exceptions) on the working build wrote the lane's 16 figures and the top's but one, first for
lane_route_10 and top_route_19 (commits ``3cb1973`` and ``9da691f``) and again for release 1.4's
layouts (commit ``3654350``): the top's power adds the lanes' power from the lane's whole-run
report, which did not exist yet. A lane report of its power check alone was not taken for it
(``note: the power of fhg_lane is only what Liberty and power.macro_mw state``, 69.86 mW), so
that row was left at release 1.2's value and written after the lane's whole run below.

The top's power row was written in the release's clone once the lane's whole run there had
passed (``signoff run signoff/fhg_top.toml --only power --record``, 331.41 mW, ``note: each
fhg_lane counts with the 65.38 mW of its own run``) and committed as ``925e660``, which the clone
then pulled (a fast-forward that changed ``runs/signoff.csv`` alone) before the top's whole run
reached its record check. A run of the power check alone on the working build, with the clone's
lane report copied in, gave 69.90 mW: the lane's GDS there carries another write time, so the
lane report did not apply to it and each lane counted only what its Liberty states.

Release
-------

One machine (15 cores, 47 GB), a fresh clone of commit ``2dd0dbf`` that nothing else touched
during the runs, ``build/`` absent at the start, and the thread counts pinned: ``make signoff
THREADS=4 SIGNOFF_CORES=8``, started at 22:13:16 UTC on 2026-12-25. The clone came to commit
``925e660`` as above. The lane's ``signoff run --release`` started once ``make signoff`` had built
the lane (22:15), the top's once the lane's whole run had passed (23:14), each with an ``--out``
folder of its own. A first clone, of commit ``b69333e``, was stopped after 10 minutes when the
tick fault of ``runs/bench_3.rst`` was found; nothing of it is used here.

The layouts came out the same as in the working build byte for byte: the lane's ``final.def``
(sha256 ``a40f79f4...``) and the top's (``e8ac9652...``). The GDS files carry the time they were
written and differ by that.

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Lane and top, synthesis to GDS and views   about 9 min              built
``fhg_lane`` (whole, -j 8)                 2,958 s                  SIGNOFF PASS
``make flat-timing``                       beside the lane's run    PASS
``make scan-sim-lane``                                              PASS, 19 chains
``make scan-sim-top``                                               PASS, 92 chains
``make xcheck``                                                     PASS, 678 cycles
``make link-reset-check``                                           PASS, 48 loads
``fhg_top`` (whole, -j 8)                  1,871 s                  SIGNOFF PASS
``fhg_lane --release -j 4``                4,203 s                  SIGNOFF PASS
``fhg_top --release -j 6``                 2,316 s                  SIGNOFF PASS
=========================================  =======================  ===================

.. code-block:: text

   signoff fhg_lane: SIGNOFF PASS fhg_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff fhg_top: SIGNOFF PASS fhg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS fhg_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (release)
   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults                 (release)
   flat: func  slow setup                         0.086   >= 0               pass
   flat: func  fast hold                          0.095   >= 0               pass
   flat: shift fast hold                          0.061   >= 0               pass
   link-reset: 48 endpoints, 0 failing
   exit 0 after 88 min 8 s

``lock`` was not applicable in both whole runs and in the lane's release run, which found no
locked limits to compare beside the clone. With one linked beside it, ``signoff run ... --only lock`` passed at both levels (2 of 2
items each), and the top's release run, started after that, compared them.

Lane (whole run and release run, the same figures): setup +0.423 ns (``u_jbuf1`` ``B_DOUT[0]`` to
``u_playout.d_low[32]``), hold +0.096 ns at the fast corner (``u_align_reset`` stage 1 to stage 2),
power 65.38 mW, IR drop 0.065 % (VDD) and 0.098 % (VSS), mutants 28 of 30 and 19 of 20 (survivors
in the design review, C9 and O4), lines 99.6 % and branches 98.9 %, ``rtl`` with 6 of 31,466
compare points on 20,000 random cycles (``note: not a full proof``, the ingress's byte count),
gate simulation of every run from four starts on the synthesized and routed netlists, DRC with
the extra rule sets 862 rules and 0 markers in the whole run (590 rules in the release run, which
leaves the extra sets out).

Top: setup +0.077 ns (``s_axis_tdata[57]`` into the depacketizer's input slice), hold +0.172 ns in
both modes at the fast corner, power 331.4 mW with each lane at the 65.38 mW of its own run, IR
drop 0.124 % (VDD) and 0.089 % (VSS), mutants 29 of 30 and 19 of 20 (the survivors are the
depacketizer's quiet countdown, O4), ``levels`` and ``record`` (18 of 18) PASS. DRC and LVS take
the lanes as black boxes passed in the lane's report, and the top's configuration leaves the
kit's extra DRC rule sets out (``note: the kit's extra rules were not run``).

CI
--

``.ci/run`` on a clean clone of ``2dd0dbf`` with an empty ``HOME``, while the release runs shared
the machine: exit 0, ``6 passed, 0 failed``, 1,145 s. ``ci-function`` took 1,145 s of it (lane
mutants 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20); ``ci-early`` 322 s, ``ci-equiv`` 20 s,
``link-reset-check`` 18 s. Again on a clean clone of ``f1bd037`` (the release record and README
alone added), with the machine otherwise idle: exit 0, ``6 passed, 0 failed``, 898 s.

Not run or not checked
----------------------

- The kit's extra DRC rule sets on the top (time; What is open in the README).
- DRC density, and fill.
- The top's ``drc`` check with the extra rule sets alone, which found one M3.d marker in release
  1.3's merged file, was not run on this top.

