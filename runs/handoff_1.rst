Hand-off 1: the views of release 1.0 and how they fit together
===============================================================

Run in a clean clone of commit ``fe4882b`` with an empty ``build/``, after ``make signoff`` had
built both levels (``runs/release_1.0.rst``). The first ``make handoff`` stopped on the top's
SPEF files, which the routed timing stage writes and ``gds-top`` does not run; commit
``0a91628`` makes the target wait for that stage, and ``make handoff`` then ran through in 27 s,
running the routed timing of the top first.

Views
-----

.. code-block:: text

   build/handoff/fhg_lane:
   fhg_lane.func.sdc  fhg_lane.shift.sdc  fhg_lane.lef
   fhg_lane_slow.lib  fhg_lane_typ.lib  fhg_lane_fast.lib
   fhg_lane_shift_slow.lib  fhg_lane_shift_typ.lib  fhg_lane_shift_fast.lib
   final.gds (73 MB)  final.v (11 MB)  final_slow.spef  final_typ.spef  final_fast.spef (91 MB each)

   build/handoff/fhg_top:
   fhg_top.func.sdc  fhg_top.shift.sdc
   final.gds (161 MB, the four lanes merged in)  final.v (14 MB)
   final_slow.spef  final_typ.spef  final_fast.spef (117 MB each)

Each timing model is written in a session of its own, one corner and one mode, from the routed
lane with that corner's parasitics and from constraints without port drivers
(``flow/views.tcl``). Read from the files, the first clock-to-output arc of the functional
models (its first table row) runs 4.113 ns at the slow corner, 2.555 ns at the typical and
1.703 ns at the fast one, so the fast view carries no slow delay.

Abstract in an empty outline
----------------------------

``make abstract-check`` places the lane's LEF alone in an outline and routes each of its signal
pins to a port of its own::

   abstract: 547 signal pins of fhg_lane
   abstract: 0 routing violations, 0 of 547 nets without a wire
   abstract: pass

Top on the lane's Liberty against flat timing
---------------------------------------------

The top was timed three ways on the same layouts: by the flow's routed report and by sign-off,
both with the lanes as their Liberty models (the flow's shift-mode report reads the lanes' shift
models, sign-off's the functional ones in both modes), and by ``make flat-timing`` with the lanes'
netlists and parasitics (``flat_timing_6``). Worst slack in ns:

===========================  ================  ================  ==========  ===========
Mode, corner, check          Flow, Liberty     Sign-off,         Flat        Flat less
                                               Liberty                       sign-off
===========================  ================  ================  ==========  ===========
func, slow, setup            +0.03             +0.027            +0.097      +0.070
func, slow, hold             +0.50             +0.499            +0.231      −0.268
func, fast, setup            +1.46             +1.447            +1.397      −0.050
func, fast, hold             +0.17             +0.174            +0.011      −0.163
shift, slow, setup           +1.8              +3.158            +3.165      +0.007
shift, slow, hold            +0.21             +0.499            +0.117      −0.382
shift, fast, setup           +5.8              +6.385            +6.390      +0.005
shift, fast, hold            +0.10             +0.174            −0.105      −0.279
===========================  ================  ================  ==========  ===========

The differences come from what each reading includes:

- Flat timing covers the lanes' inside paths; with the lanes as models, those were judged by the
  lane's own sign-off (setup +0.272 ns, hold +0.091 ns).
- The port budgets take the register at the mean clock arrival as their reference. With the lanes
  as models, that mean counts the top's own registers only (``clk_core`` 4.912 ns at the slow
  corner); in flat timing it counts the lanes' 25,820 flops as well, whose mean is 4.819 ns. The
  fabric outputs' worst hold, at ``m_axis_tdata[30]`` from the packetizer's output slice, is
  +0.011 ns flat at the fast corner against +0.17 ns on the models.
- In shift mode the flat reference is the lanes' ``clk_scan`` mean, which the top's registers
  meet at the slow corner but lead by 0.39 ns at the fast corner: the flat miss of
  ``flat_timing_6``. Sign-off's shift mode reads the lanes' functional models, whose clk_scan
  pins time nothing (the ``tool:`` row in ``signoff/pending``).
- The flow's own shift report reads the PHY outputs against the functional budget that the shift
  repair holds them to, so its shift setup (+1.8 ns) is that bound, not the shift budget.

Abstract against layout
-----------------------

Written down from the views and from the top's runs; none of these is checked by a tool of the
project:

- The LEF blocks Metal1 to TopMetal1 over the whole lane, the pins' shapes aside. The top routes
  nothing across a lane below TopMetal2.
- The LEF carries each pin's shapes but not the vias under them. The top's DRC report of an
  earlier layout (``signoff_top_2``) showed a Metal4 minimum-area marker on a via stack inside
  lane 2 near its north edge, where the abstract leaves out a Via3 cut and its landing; with the
  lane's GDS merged in, that Metal4 meets the minimum area. The sign-off DRC takes the lane as a
  black box that passed its own DRC.
- The LEF has no antenna values. The top puts an antenna diode beside each lane input and beside
  each gate that a lane drives before global routing (2,469 diodes).
- The timing models hold the interface arcs of the lane and no path inside it; the functional
  models leave the scan pins untimed, and the shift models time them.
