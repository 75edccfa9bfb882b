Runs
====

Each row is one run of the layout flow. Slack is in ns at the slow corner, setup from extracted
wires where the stage reached routing. Hold is the worst over both modes and corners. Overflow is
global routing's at the end, and the DRC count is the router's own check: the kit's KLayout
decks are run on the layouts that the sign-off runs read (the release records), not on each run
here. Area is the standard-cell area from sign-off's
placement check, SRAMs and fill left out.

==================  ==========  =====  ==============  ======  ========  ========  ========  =====  ===========
Run                 Date        Level  Stage reached   WNS     TNS       Hold WNS  Overflow  DRC    Area (um2)
==================  ==========  =====  ==============  ======  ========  ========  ========  =====  ===========
`lane_route_1`_     2026-12-23  lane   detailed route  0.33    0.000     −0.11     0         0      not taken
`lane_route_2`_     2026-12-23  lane   detailed route  0.352   0.000     0.021     0         0      1,019,568
lane_route_3        2026-12-23  lane   detailed route  0.318   0.000     0.018     0         0      1,020,513
`lane_cts_clone`_   2026-12-23  lane   detailed route  −20.04  −4476.6   −21.78    0         0      not taken
`lane_route_4`_     2026-12-23  lane   detailed route  0.346   0.000     0.091     0         0      1,019,522
lane_route_5        2026-12-23  lane   detailed route  0.346   0.000     0.091     0         0      1,019,535
`top_cts_1`_        2026-12-23  top    clock tree      −1.10   −37.582   0.10      not run   —      not taken
lane_route_6        2026-12-23  lane   detailed route  0.31    0.000     0.06      0         0      not taken
`top_route_1`_      2026-12-23  top    detailed route  −0.65   −5.249    −0.74     17        0      not taken
`top_cts_2`_        2026-12-23  top    detailed route  −0.65   −15.143   −1.08     32        0      not taken
`flat_timing_1`_    2026-12-23  flat   detailed route  −1.584  —         −1.896    —         —      —
`flat_timing_2`_    2026-12-23  flat   detailed route  0.021   —         −0.531    —         —      —
`flat_timing_3`_    2026-12-23  flat   detailed route  0.003   —         −0.557    —         —      —
lane_route_7        2026-12-23  lane   detailed route  0.36    0.000     0.10      3         0      not taken
top_route_2         2026-12-23  top    detailed route  0.09    0.000     −0.02     1         0      not taken
`flat_timing_4`_    2026-12-23  flat   detailed route  0.106   —         0.042     —         —      —
`lane_route_8`_     2026-12-23  lane   detailed route  0.26    0.000     0.08      1         0      1,013,700
`top_route_3`_      2026-12-23  top    detailed route  0.12    0.000     0.05      3         0      not taken
`flat_timing_5`_    2026-12-23  flat   detailed route  −0.062  —         −0.453    —         —      —
`top_route_4`_      2026-12-23  top    detailed route  0.03    0.000     0.10      2         0      not taken
`flat_timing_6`_    2026-12-23  flat   detailed route  0.097   —         −0.105    —         —      —
`top_tree_1`_       2026-12-24  top    detailed route  —       —         —         —         —      —
`top_route_5`_      2026-12-24  top    detailed route  0.04    0.000     −0.051    4         0      not taken
`top_route_6`_      2026-12-24  top    detailed route  0.04    0.000     −0.012    4         0      not taken
`top_route_7`_      2026-12-24  top    detailed route  0.02    0.000     −0.097    5         0      not taken
`top_route_8`_      2026-12-24  top    detailed route  0.02    0.000     −0.097    5         0      979,936
`top_route_9`_      2026-12-24  top    detailed route  −0.13   −0.289    −0.010    4         0      not taken
`top_route_10`_     2026-12-24  top    detailed route  0.06    0.000     −0.085    6         0      not taken
`top_route_11`_     2026-12-24  top    detailed route  −0.13   −0.289    −0.010    4         0      not taken
`top_route_12`_     2026-12-24  top    detailed route  −0.16   −0.280    not run   not kept  —      not taken
`top_route_13`_     2026-12-24  top    detailed route  0.05    0.000     0.062     not kept  —      not taken
`top_route_14`_     2026-12-24  top    detailed route  0.05    0.000     0.059     not kept  —      not taken
`top_route_15`_     2026-12-24  top    detailed route  −0.02   −0.026    0.071     not kept  —      not taken
`top_route_16`_     2026-12-24  top    detailed route  0.09    0.000     0.047     2         0      979,670
`eco1_lane_1`_      2026-12-24  lane   ECO, routed     0.15    0.000     0.06      796       0      not taken
`eco1_lane_2`_      2026-12-24  lane   ECO, routed     −1.33   not kept  0.06      not kept  0      not taken
`eco1_lane_3`_      2026-12-24  lane   ECO, routed     0.27    0.000     0.07      2         0      1,029,700
`eco1_lane_4`_      2026-12-24  lane   ECO, routed     0.27    0.000     0.06      3         0      1,028,000
lane_route_9        2026-12-25  lane   detailed route  0.45    0.000     0.09      not kept  0      not taken
top_route_17        2026-12-25  top    detailed route  0.06    0.000     0.13      not kept  0      not taken
`lane_route_10`_    2026-12-25  lane   detailed route  0.33    0.000     0.02      1         0      1,041,620
`top_route_18`_     2026-12-25  top    detailed route  0.06    0.000     0.03      1         0      not taken
`top_route_19`_     2026-12-25  top    detailed route  0.06    0.000     0.03      1         0      1,005,170
`lane_route_11`_    2026-12-25  lane   detailed route  0.42    0.000     0.09      1         0      1,039,500
`top_route_20`_     2026-12-25  top    detailed route  −0.01   0.000     0.17      1         0      not taken
`top_route_21`_     2026-12-25  top    detailed route  0.06    0.000     0.17      1         0      990,094
`top_route_22`_     2026-12-26  top    port hold       −0.01   −0.018    0.17      18        0      not taken
`top_route_23`_     2026-12-26  top    detailed route  0.03    0.000     0.17      18        0      986,549
==================  ==========  =====  ==============  ======  ========  ========  ========  =====  ===========

lane_route_3 is the run after the fix of lane_route_2, and lane_route_5 the run after the fix of
lane_route_4; both are described in the record of the run before them. The slack of top_cts_1 is
estimated on placement wires, before routing. lane_route_6 is the lane built for the top's fixed
clk_core arrival of 1.30 ns at its pin, described in top_cts_2. top_route_1 is the first routed
top and top_cts_2 the second, with the clock chains aimed lower by what routing added; the
overflow of both counts the gcell edges over the adjusted capacity, none over the real one.
flat_timing_1 is the flat timing of the second with its four lanes, in both modes at the slow and
fast corners.
lane_route_7 and top_route_2 are the layouts described in flat_timing_4, the first extracted with
the technology's via resistance; top_route_2's hold is the flow's own shift-mode report on the
lanes' shift models, where flat timing reads +0.042 ns (fast). Sign-off read top_route_2 at
+0.110 ns setup and +0.174 ns hold.

top_tree_1 is the record of the top's routed clk_core tree in top_route_4 and of the trunk that
replaced it; top_route_5 to top_route_11 are its layouts, each judged there by flat timing, whose
worst hold over both modes and corners the Hold column gives for them (the flow's own reports
covered the functional mode only). top_route_6 is top_route_5's clock trim database through
another shift repair, so its overflow is top_route_5's. top_route_8 is the release 1.1 layout, and
its area is sign-off's. The setup of top_route_9 and top_route_11 misses at an input that the
global route stage padded for functional hold; sign-off read top_route_11 at −0.119 ns.

.. _top_tree_1: top_tree_1.rst
.. _top_route_5: top_tree_1.rst
.. _top_route_6: top_tree_1.rst
.. _top_route_7: top_tree_1.rst
.. _top_route_8: top_tree_1.rst
.. _top_route_9: top_tree_1.rst
.. _top_route_10: top_tree_1.rst
.. _top_route_11: top_tree_1.rst
.. _lane_route_1: lane_route_1.rst
.. _lane_route_2: lane_route_2.rst
.. _lane_cts_clone: lane_cts_clone.rst
.. _lane_route_4: lane_route_4.rst
.. _top_cts_1: top_cts_1.rst
.. _top_cts_2: top_cts_2.rst
.. _top_route_1: top_route_1.rst
.. _flat_timing_1: flat_timing_1.rst
.. _flat_timing_2: flat_timing_2.rst
.. _flat_timing_3: flat_timing_3.rst
.. _flat_timing_4: flat_timing_4.rst
.. _lane_route_8: lane_route_8.rst
.. _top_route_3: top_route_3.rst
.. _flat_timing_5: flat_timing_5.rst
.. _top_route_4: top_route_4.rst
.. _flat_timing_6: flat_timing_6.rst
.. _top_route_12: port_hold_1.rst
.. _top_route_13: port_hold_1.rst
.. _top_route_14: port_hold_1.rst
.. _top_route_15: port_hold_1.rst
.. _top_route_16: port_hold_1.rst
.. _eco1_lane_1: eco1_layout_1.rst
.. _eco1_lane_2: eco1_layout_1.rst
.. _eco1_lane_3: eco1_layout_1.rst
.. _eco1_lane_4: eco1_layout_1.rst
.. _lane_route_10: release_1.4.rst
.. _top_route_18: release_1.4.rst
.. _top_route_19: release_1.4.rst
.. _lane_route_11: release_1.4.rst
.. _top_route_20: release_1.4.rst
.. _top_route_21: release_1.4.rst
.. _top_route_22: release_1.5.rst
.. _top_route_23: release_1.5.rst

lane_route_8 is the lane at its outline as placed, with the Metal1 strip at the SRAM pin edges;
its overflow counts gcell edges over the adjusted capacity. top_route_3 is the last of the top's
layouts around it, after the clock trim and the shift repair, and its hold is the flow's own
shift-mode report on the lanes' shift models; flat timing reads the same layouts in flat_timing_5.
top_route_4 is the top of the release, built on the same lane after the port buffers, the
constant nets and the scan clock were mended; its hold is the flow's own, the worst of both modes
(the shift mode on the lanes' shift models), and its overflow counts gcell edges over the adjusted
capacity. Flat timing reads the same layouts in flat_timing_6.

top_route_12 to top_route_16 are the layouts of port_hold_1, the top's outputs held in shift mode
against the lanes' registers. Their setup is the flow's own routed report and their hold the
worst of flat timing over both modes and corners, which top_route_12 did not reach. Flat timing
read top_route_14's functional setup at −0.089 ns and top_route_15's at −0.046 ns, at ``m_axis``
outputs, where the flow's own report times them against a top register. top_route_16 is release
1.2's top.

eco1_lane_1 to eco1_lane_4 are functional ECO 1's layouts on release 1.2's routed lane, each the
ECO stage's own routed report; their overflow counts the gcell edges over the adjusted capacity
after the ECO's incremental global route, and eco1_lane_4 is the ECO's layout. eco1_lane_2 missed
setup at 427 endpoints, and the top on eco1_lane_3's views missed setup by 0.0003 ns.

lane_route_9 and top_route_17 are the flow's first run on the RTL with functional ECO 1's changes
folded in, before the mends of bench_3; their hold is the flow's own worst over both modes at the
fast corner. lane_route_10 and top_route_18 are the mended RTL's layouts, and top_route_19 is
top_route_18 with the port hold stage sizing up scan_out[79]'s path. lane_route_11 and
top_route_20 carry the tick guard of commit 6fa808a, and top_route_21 is top_route_20 with the
port hold stage sizing up s_axis_tdata[109]'s path; lane_route_11 and top_route_21 are release
1.4's layouts. Their overflow is the flow's own gcell count over the adjusted capacity.
top_route_22 and top_route_23 are the top with its rows below the lanes mended, on release 1.4's
lane. top_route_22 stopped in the port hold stage on its placement check, and its WNS is the clock
trim stage's routed report; top_route_23 is release 1.5's top, with the port hold stage's
legalization mended.

Besides the layout runs, runs/ records the whole sign-off runs (signoff_lane_1, signoff_top_1,
signoff_lane_2, signoff_top_2, signoff_lane_3, signoff_lane_4, signoff_top_3), the release's
whole and release runs of both levels (release_1.0, release_1.1, release_1.2), the first try at release 1.3 (release_1.3_try_1), release 1.3 itself (release_1.3), release 1.4 (release_1.4) and release 1.5 (release_1.5), the hand-off views (handoff_1), functional ECO 1's bench runs (eco1_bench_1, eco1_bench_2) and layout (eco1_layout_1), the bench's first
full pass (bench_1), the bench's collision, assertion and mutant work of closure (bench_2), the tests of release 1.3's faults (bench_3) and the
lane's container count at its first synthesis (lane_synth_num_axc). ``runs/signoff.csv`` holds the figures that
the sign-off command wrote in its recorded runs.
