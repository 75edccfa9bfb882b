Runs
====

Each row is one run of the layout flow. Slack is in ns at the slow corner, setup from extracted
wires where the stage reached routing. Hold is the worst over both modes and corners. Overflow is
global routing's at the end, and the DRC count is the router's own check: the kit's KLayout
decks were not run on any of these layouts. Area is the standard-cell area from sign-off's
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

lane_route_8 is the lane at its outline as placed, with the Metal1 strip at the SRAM pin edges;
its overflow counts gcell edges over the adjusted capacity. top_route_3 is the last of the top's
layouts around it, after the clock trim and the shift repair, and its hold is the flow's own
shift-mode report on the lanes' shift models; flat timing reads the same layouts in flat_timing_5.
top_route_4 is the top of the release, built on the same lane after the port buffers, the
constant nets and the scan clock were mended; its hold is the flow's own, the worst of both modes
(the shift mode on the lanes' shift models), and its overflow counts gcell edges over the adjusted
capacity. Flat timing reads the same layouts in flat_timing_6.

Besides the layout runs, runs/ records the whole sign-off runs (signoff_lane_1, signoff_top_1,
signoff_lane_2, signoff_top_2, signoff_lane_3, signoff_lane_4, signoff_top_3), the release's
whole and release runs of both levels (release_1.0), the hand-off views (handoff_1), the bench's first
full pass (bench_1), the bench's collision, assertion and mutant work of closure (bench_2) and the
lane's container count at its first synthesis (lane_synth_num_axc). ``runs/signoff.csv`` holds the figures that
the sign-off command wrote in its recorded runs.
