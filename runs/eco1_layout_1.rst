ECO 1 layout 1: the patched lane on release 1.2's routed database
=================================================================

Runs
----

All on one machine (15 cores), layout threads pinned at 4, from release 1.2's routed lane
(``build/fhg_lane/final.odb``, its DEF sha256 ``e9b4d1b5...`` as in release 1.2):

- ``make eco-synth``: the lane's synthesis script and constraints on the patched RTL
  (``eco/eco1_rtl.patch`` applied to a copy of the sources by ``make eco-sources``): 47,654 cells,
  9,869 registers (release 1.2: 9,702), 8 s.
- ``make eco-lane eco-views``: the plan (``flow/eco_cones.py``), the ECO stage
  (``flow/eco_lane.tcl``), GDS, picture, routed timing at three corners in both modes, and the
  views for the top.
- ``make eco-frozen``: the ``[frozen]`` table of ``signoff/fhg_lane_eco1.toml``.
- ``signoff run signoff/fhg_lane_eco1.toml`` with ``--only`` and an ``--out`` folder of its own
  after each layout, then whole (``-j 10``).
- ``make eco-checks``: flat timing of release 1.2's top with four ECO'd lanes, the scan shift
  simulations of the ECO'd lane and of the top on it, and the four-state check on the patched RTL.

Four layouts were made. ``eco1_lane_1`` and ``eco1_lane_2`` failed the lane's sign-off,
``eco1_lane_3`` passed it and failed the top's timing by 0.0003 ns, and ``eco1_lane_4`` is the
ECO's layout.

eco1_lane_1: nets reused by random values
-----------------------------------------

The plan simulates both netlists on 4,096 random vectors from the same register and input values,
takes every sink (register input or output port) whose values differ as changed, copies the
patched synthesis's cone of each changed sink, and stops the copy at any net of the routed lane
with the same values. The ECO stage routed with 0 violations and read +0.15 ns slow setup. The
sign-off command failed it on two counts:

- ``parasitics``: 392 of 56,737 nets with no or partial parasitics. The new registers carry names
  with brackets (``u_downlink.u_ingress.offset_eff[0][0]$_DFF_PP0_``); the router keeps such
  names escaped (``fifo\[0\]\[0\]$_DFFE_PP_`` in the released DEF), and the new ones were created
  unescaped, so the sign-off's timer did not find them in its own extraction (STA-1650, STA-1648).
  ``flow/eco_lane.tcl`` now escapes them as it creates them.
- ``equiv`` and ``rtl``: 13 registers differ, ``u_regs.length_errors[19]`` to ``[31]``. The
  increment of the length error counter now also reads the new register ``s2_end_late``; random
  values almost never carry into bit 19, so the upper bits' inputs looked unchanged, and the plan
  even took the counter bit's own output as the net for its next state.

eco1_lane_2: proved reuse
-------------------------

The plan now takes a sink as changed if it reads other registers or inputs on the two sides, and
lets a routed net stand for a net of the patched synthesis only if both read the same registers
and inputs and an SMT solver proves them equal for every value of those (``z3``, one run for all
pairs, 5 s a pair at most, an unproved pair counting as unequal). It also proves every unchanged
sink of equal values, except one fed by the same register output or input on both sides. On this
ECO: 10,691 such sinks, all proved equal (10,659 in the run of the layout, before gates of the same
name on both sides were proved too; the plan came out the same byte for byte); 14 sinks changed by what
they read; of 1,891 pairs offered for reuse, 1 was not equal, the one behind ``s1_late``, which
the sign-off's equivalence check named as the last differing register in a run between the
two. The solver's refusal of that pair is the check's failure on a bad input.

With every reuse proved, ``equiv`` passed (6 of 6), but the slot-flag clear logic, now copied
whole from the patched synthesis, missed setup by 1.33 ns after routing (slow corner, from
``u_downlink.u_slot_sync.tx_slot[1]`` through 25 copied gates to ``slot_valid[2]``, 427 endpoints).
The path showed copied cells of drive 1 on nets of up to 0.057 pF with one load: the plan puts
each copied cell at the mean of its pins, which leaves long wires between a shared cone and its
spread sinks. The router's repair on the released wires' parasitics changed only a few cells at
a time and stopped at −0.80 ns before routing, with or without more passes, a move list or its
legacy phases (trial sessions on the edited database). On estimated parasitics it repaired the
new logic but put 800 to 870 buffers on kept nets whose estimates were far worse than their
extraction (−5.7 ns before repair), which the ECO should not change.

eco1_lane_3: new cells placed
-----------------------------

The ECO stage now runs global placement on the new cells alone, from the plan's spots, with every
kept cell held (FIRM) at the lane's placement density of 0.60, before legalizing and repairing. A
trial on the edited database read +0.15 ns after repair. The routed layout read +0.27 ns slow
setup and +0.10 ns fast hold, with 2 gcell edges over the adjusted capacity (eco1_lane_2: 796).

Its whole sign-off run (``signoff run signoff/fhg_lane_eco1.toml -j 12 --record``, 3,836 s, DRC
last, beside a CI run of the project) ended in SIGNOFF PASS (30 checks; frozen figures
cells_added 2,481, cells_removed 1,554, cells_resized 48, cells_moved 20, nets_rerouted 6,940).
The top's whole run on it then failed slack: setup −0.0003 ns at the slow corner, from lane 3's
``ul_keep[11]`` to the top's uplink slice (flat timing read +0.060 ns on the same path). The
ECO's hold repair had put 239 hold buffers in for 21 failing ends, 141 of them on the lane's
output ports, since the router's hold repair also pads ends that meet the margin; the lane's
slow view took ``ul_keep[11]`` from 4.047 to 4.182 ns after the clock. The lane's own port budget
(the top's side 60 % of the period) did not show it. The top's run was stopped there.

eco1_lane_4: hold repair where it misses
----------------------------------------

``tools/eco_hooks.tcl`` gives the ECO stage's hold repair the router's option to repair only ends
that miss the margin. The stage then added 21 hold buffers, all before the new registers, and
the lane's output ports kept release 1.2's 30 hold buffers.

==========================================  ===================
Figure                                      eco1_lane_4
==========================================  ===================
Registers added                             166 (non-scan)
Cells added by the plan                     2,088 (copies, registers, 21 leaf clock buffers, ties)
Cells removed as dead                       1,554
Cells added in all (with repair)            2,257
Kept cells resized                          47
Kept cells where they were                  53,567
Nets routed again                           5,256, then 4,470
Global route after each round               2, then 3 gcell edges over the adjusted capacity
Router's own DRC, antenna check             0, 0 (both rounds)
Routed slow setup, hold (func)              +0.27 ns, +0.22 ns (release 1.2: +0.26, +0.23)
Routed fast hold (func), shift fast hold    +0.06 ns, +0.06 ns
clk_core at the lane's registers, slow      3.344 to 3.712 ns, skew 0.368 ns (release 1.2: 0.259)
ECO stage time                              46 s
==========================================  ===================

Its ``final.def`` has sha256 ``53125ef1...`` and its GDS ``a5a8c46a...``, built from commit
``0adf4b5``. The lane's LEF for the top differs from release 1.2's only in its antenna figures.

Flat timing (``make eco-flat-timing``) of release 1.2's top with four eco1_lane_4 lanes passes
every figure: functional setup +0.090 ns (release 1.2: +0.090), hold +0.216 ns slow and +0.063 ns
fast (0.096); shift setup +3.918 ns, hold +0.216 ns slow and +0.042 ns fast (0.047); clk_core
4.703 to 5.001 ns at every flop, mean 4.830, skew 0.298 ns; the 651 port registers at 4.916 to
5.001 ns. ``make scan-sim-lane`` and ``make scan-sim-top`` on the ECO'd netlists pass (19 and 92
chains); ``make xcheck`` on the patched RTL passes (678 cycles).

The top's timing on eco1_lane_4's views (``signoff run signoff/fhg_top_eco1.toml -j 4 --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, 611 s) passed all eight
checks, SIGNOFF PARTIAL: setup +0.107 ns and hold +0.174 ns in the functional mode (as release
1.2), and in the shift mode, now timed at corners of its own with the lanes' shift models,
setup +2.418 ns and hold +0.168 ns (fast, ``scan_in[41]`` to ``u_lane2/scan_in[3]``).

Sign-off of the lane
--------------------

``signoff run signoff/fhg_lane_eco1.toml -j 11 --record`` (whole, 4815 s, DRC last, beside the top's
timing run and a CI run of the project) wrote the configuration's figures to ``runs/signoff.csv``
and ended::

   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        42 of 42 items passed, 243 s
   PASS  frozen       7 of 7 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 1278 s
   PASS  lvs          10 of 10 items passed, 1582 s
   PASS  gatesim      24 of 24 items passed, 2079 s
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 4815 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fhg_lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen against release 1.2's routed lane: ports, pins, pin order, outline, clock tree and
placement 0 changes, every ``except`` name matched; figures 2,254 cells added, 1,554 removed, 47 resized, 20 moved and 6,482 nets rerouted. Setup +0.277 ns and
hold +0.057 ns (release 1.2: +0.272, +0.091), power 64.79 mW (63.61), IR drop 0.069 %, mutants
27 of 30 and 19 of 20, lines 99.6 % and branches 98.8 %, cell area 1,027,966 um² (release 1.2:
1,013,700).

Not checked, and weaknesses
---------------------------

- The 166 added registers are plain flops outside the scan chains; their state is not observable
  in scan shift, and the lane's scan coverage is that much lower. The scan shift simulations
  flush the chains as they were.
- The plan's proofs are combinational, from equal register values on both sides; what the
  change does across cycles is the bench's to show, and the sign-off's ``equiv`` and ``rtl``
  checks compare the final netlist with the patched synthesis and RTL register by register.
- The clk_core skew inside the lane rose from 0.259 to 0.369 ns with the 21 new leaf buffers;
  flat timing's skew over the top and lanes stays 0.297 ns.
