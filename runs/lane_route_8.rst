Lane route 8: the lane at its outline as placed
===============================================

The frozen lane's core had been sized from the synthesized cell area, macros included, at 52%.
Scan flops, taps, port buffers and repair then grew the cells, so the lane of ``lane_route_7``
placed at 59.3% and routed at 60.7% against the specification's 52% as placed, while the
floorplan check, which reads the placed database, accepted 48% to 72%.

The floorplan now multiplies the synthesized cell area by the growth of the last placed lane,
982,082 um² placed over 807,439 um² synthesized (1.216), adds the three SRAMs and divides by 0.52,
at 3:2. The floorplan check holds the placed lane to 51% to 53%. The top follows the new abstract
with the same 40 um channels.

::

   flow: cell area 807323 um2, macro area 451950 um2, 3 macros
   flow: cells and macros as placed about 1433655 um2
   flow: die 2043.76 x 1367.02 um, core 2033.76 x 1357.02 um, synthesized utilization 45.6%
   check: utilization 52.0%, cells 979239 um2, macros 451950 um2, 52902 cells, 3 macros

==============================  =====================  =====================
Figure                          lane_route_7           lane_route_8
==============================  =====================  =====================
Die                             1,916.1 × 1,283.9 um   2,043.8 × 1,367.0 um
Die area                        2.46 mm²               2.79 mm² (limit 2.86)
Utilization, placed             59.3%                  52.0%
Utilization, routed             60.7%                  53.3%
Setup, slow, flow extraction    +0.36 ns               +0.26 ns
Hold, worst                     +0.10 ns               +0.08 ns (fast)
Top die                         7,824.4 × 1,711.0 um   8,335.1 × 1,794.2 um
==============================  =====================  =====================

The routed figure is the same check run on the routed DEF (``FLOW_DEF=build/fhg_lane/final.def``),
fill cells left out. lane_route_8's RTL carries the closure changes (jitter-buffer lower bound,
per-macro read enables, defined indexes), which moved the lane from 47,126 to 47,066 cells.

The first whole sign-off run of this lane (``signoff_lane_3``) failed DRC on one M1.e marker at
(688.16, 327.42): the router ran a 0.16 um Metal1 wire of a hold buffer's net along ``u_jbuf0``'s
pin edge, 0.19 um from the macro's own Metal1, where the deck wants 0.22 um beside a line wider
than 0.15 um. The technology LEF does not carry the rule. A Metal1 obstruction of 0.6 um on each
side of every SRAM pin edge (``flow/route_global.tcl``) moved that wire 1 um clear, and the lane
was routed again from global routing; its setup stayed at +0.26 ns.
