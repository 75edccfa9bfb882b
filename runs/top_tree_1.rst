Top tree 1: the routed clk_core tree of the top, and the trunk that replaced it
===============================================================================

Layouts of the top on the unchanged lane of ``lane_route_8`` (lane ``final.def`` the same byte
for byte throughout). The stock tree is the release 1.0 top (``top_route_4``, commit ``fe4882b``);
the trunk layouts ``top_route_5`` to ``top_route_11`` were built from the clock tree stage on, in
folders of their own or by ``make``. ``top_route_8`` is the layout that ``make`` builds from commit
``b338bbb`` and again from ``e09adc4`` on, the release 1.1 layout (``final.def`` equal byte for
byte each time). Tree figures come from
``flow/tree_report.tcl`` at three stages, tabulated by ``flow/tree_summary.py``, at the slow
corner with derates off: the clock tree stage's database on placement estimates (after the tree
and its repair), the global route stage's database on global routing estimates, and the routed
``final`` database on its extracted parasitics. The per-cluster tables are
``runs/top_tree_1_stock.csv`` and ``runs/top_tree_1_trunk.csv`` (written by
``flow/tree_summary.py``): one line for each leaf cluster, its driver's place, its flops and units,
and its mean arrival at each of the three stages.

The stock tree
--------------

The tree builder was given the clk_core port and built one tree through the clock mux
(``u_core_clock_mux.u_mux`` at x 3,830, y 1,554 um) to 8,500 top flops and the four lane pins,
with 1,429 cells and paths of 3 to 12 levels. The top's flops lie in the band above the lanes
(8,485 of them, x 1,419 to 6,610 um, y 1,300 to 1,750 um) and 15 lie south of the lanes (y 8 to
11 um, x 3,800 to 4,790 um, in ``g_ul_slice[2]``).

.. code-block:: text

   stage          flops  arrivals (ns)     mean   spread
   cts            8500   4.707 to 5.054   4.959  0.347
   route_global   8500   4.482 to 4.826   4.625  0.344
   final          8500   4.683 to 5.135   4.912  0.452

   region          cts            route_global     final
   x 1200-1800     4.932-4.972    4.518-4.594      4.818-4.881
   x 1800-2400     4.898-4.985    4.482-4.588      4.781-4.893
   x 2400-3000     4.921-5.002    4.511-4.609      4.792-4.899
   x 3000-3600     4.932-4.995    4.521-4.599      4.813-4.893
   x 3600-4200     4.932-5.043    4.524-4.654      4.815-4.991
   x 4200-4800     4.933-5.054    4.549-4.815      4.855-5.135
   x 4800-5400     4.962-5.022    4.718-4.799      5.020-5.125
   x 5400-6000     4.931-4.998    4.695-4.774      4.960-5.074
   x 6000-6600     4.929-4.966    4.689-4.745      4.946-5.007
   below the band  4.707-4.819    4.717-4.826      4.683-4.749

The earliest flop (4.683 ns) is ``g_ul_slice[2].u_ul_slice.skid_data[49]`` at x 4,426, y 8 um,
south of the lanes; the latest (5.135 ns) is ``g_ul_slice[2].u_ul_slice.skid_data[101]`` at
x 4,776, y 1,436 um, in the band. Their paths from the mux (cell, master, place in um, routed
arrival at the cell's output in ns; inverter outputs carry a falling edge, which the report
leaves blank):

.. code-block:: text

   earliest                                            latest
   u_mux              mux2_2  3830 1554  2.786         u_mux              mux2_2  3830 1554  2.786
   clkbuf_1_1_0       inv_1   4436 1550                clkbuf_1_0_0       buf_4   4463 1569  3.272
   clkbuf_2_1_0       buf_16  4424 1399                clkbuf_2_0_0       inv_16  4197 1580
   wire27856          buf_8   4157 1399                wire27855          buf_8   4201 1576
   clkbuf_3_2_0       inv_2   4130    8  3.853         clkbuf_3_1_0       buf_1   5670 1576
   clkbuf_4_4_0       buf_1   4333    8  4.079         clkbuf_4_2_0       inv_8   5661 1576  4.245
   clkbuf_5_5_0       inv_2   4453   11                clkbuf_5_3_0       buf_16  5266 1554  4.429
   clkbuf_6_12_0      buf_1   4491    8                clkbuf_6_7_0       inv_8   4918 1527
   clkbuf_7_27__f     inv_1   4443    8  4.518         clkbuf_7_16_0      buf_16  4795 1455
   clkbuf_leaf_3      buf_16  4439   11  4.680         clkbuf_8_107__f    inv_4   4730 1444  4.886
                                                       clkbuf_leaf_750    buf_4   4772 1425  5.133

Upper levels as routed (um by layer): the mux's net 533 on Metal3; level 1 258 on Metal5 and 150
on Metal4; level 2 1,086 and 267 on Metal5; level 3 686 and 1,465 on Metal5 and a 1,390 um Metal4
net down the channel to the south flops; level 4 644 and 1,202 on Metal5. The routing repair put
``wire*`` buffers into the trunk, and cells of the first five levels range from ``buf_1`` to
``buf_16``.

Where the 0.45 ns comes from: at the clock tree stage the band's flops lay within 0.16 ns of each
other (4.898 to 5.054 ns). Global routing moved the band's east half (x 4,200 to 6,600 um) 0.2 ns
later than its west half (4.69 to 4.82 against 4.48 to 4.61 ns), and extraction kept that (4.95 to
5.14 against 4.78 to 4.90 ns): the branch to the east runs out to x 5,670 um on Metal5 at level 3
(a ``buf_1`` driving it) and back west to x 4,772 um by level 8, some 1.8 mm of wire that the
placement estimates priced low. The 15 flops south of the lanes, on their own 1.4 mm Metal4
branch with few levels, came 0.1 ns ahead of the band. Together: 0.2 ns between the band's
halves, 0.1 ns for the south branch and 0.15 ns inside the regions.

The trunk
---------

The clock tree stage now builds clk_core's top tree by hand behind the mux (``flow/cts.tcl``,
``CTS_TRUNK_*`` in ``flow/fhg_top.cfg.tcl``): a ``buf_16`` root beside the mux drives a
one-dimensional H-tree over the band's span (x 1,419 to 6,620 um, at the flops' median
y of 1,599 um), three levels of ``buf_16`` at the centres of the halves, quarters and eighths, to
eight taps at equal distance from the root; the 15 flops south of the lanes get a ninth tap on the
root. Sinks go to the tap of their eighth of the span. The nets above the taps carry a
non-default rule of twice the width and spacing and are held to Metal4 and Metal5
(``set_net_routing``). The tree builder builds a tree below each tap (``-clk_nets``, skew limit
0.1 ns); a tap whose tree starts wider than Liberty's fanout limit of 8 is split by place behind
``buf_16`` cells. A chain of at least two cells ahead of each tap evens the taps out on placement
estimates, and the clock trim stage sizes each chain again on extracted arrivals (60 registers
sampled at each tap) before it centres the port registers with the chain ahead of the mux.

.. code-block:: text

   stage          flops  arrivals (ns)     mean   spread
   cts            8500   4.326 to 4.477   4.404  0.151
   route_global   8500   4.300 to 4.413   4.358  0.113
   final          8500   4.901 to 4.995   4.932  0.094

   region          cts            route_global     final
   x 1200-1800     4.426-4.451    4.365-4.388      4.926-4.946
   x 1800-2400     4.401-4.451    4.337-4.401      4.917-4.993
   x 2400-3000     4.401-4.455    4.339-4.398      4.908-4.995
   x 3000-3600     4.420-4.475    4.357-4.413      4.911-4.963
   x 3600-4200     4.375-4.477    4.349-4.413      4.907-4.955
   x 4200-4800     4.358-4.394    4.332-4.367      4.901-4.938
   x 4800-5400     4.352-4.394    4.319-4.371      4.905-4.954
   x 5400-6000     4.338-4.380    4.306-4.338      4.904-4.941
   x 6000-6600     4.330-4.377    4.300-4.346      4.905-4.948
   below the band  4.326-4.340    4.309-4.325      4.944-4.953

The mean moved from the clock tree stage to the routed layout because the root chain ahead of the
mux is trimmed on the routed wires (clock trim stage); the spread fell from 0.151 to 0.094 ns, as
the routed trim sized each tap's chain. Routed upper levels: the root net 2,674 um on Metal5 and
1,750 on Metal4 (the south tap's drop included), level 2 1,306 and 1,287 um on Metal5, level 3
645 to 655 um on Metal5 each. clk_core reaches the mux's output at 3.105 ns and the four lane
pins at 1.319, 1.253, 1.216 and 1.216 ns (lanes 0 to 3; 1.075 to 1.083 ns on placement
estimates at the clock tree stage). Earliest flop ``g_ul_slice[2].u_ul_slice.out_data[86]`` (x 4,726,
y 1,440 um, 4.901 ns), latest ``reg_rdata[24]`` (x 2,530, y 1,399 um, 4.995 ns).

Attempts and figures
--------------------

Each layout was judged with flat timing (``flow/flat_timing.tcl``, each mode and corner in a
session of its own, the top from its folder through ``FLAT_TOP_BUILD``). Slack in ns.

===========================  =============  ============  ============  ============  =============
Figure (limit)               top_route_4    top_route_5   top_route_6   top_route_7   top_route_8
===========================  =============  ============  ============  ============  =============
Top's flops, clk_core        4.683-5.135    4.898-4.983   4.899-4.984   4.903-4.997   4.901-4.995
Latest flop (<= 5.1)         5.135          4.983         4.984         4.997         4.995
Port registers (4.8-5.1)     4.781-5.096    4.898-4.960   4.899-4.961   4.906-4.965   4.905-4.963
clk_core skew, all (<= 0.7)  0.452          0.273         0.273         0.315         0.315
Lanes' flops                 4.718-4.919    4.710-4.860   4.711-4.861   4.681-4.889   4.680-4.888
clk_cfg flops                4.854-4.939    4.809-4.935   4.817-4.943   4.794-4.954   4.793-4.953
Setup, func, slow            +0.097         +0.109        +0.109        +0.090        +0.090
Hold, func, slow             +0.231         +0.231        +0.231        +0.231        +0.231
Hold, func, fast             +0.011         +0.096        +0.096        +0.087        +0.087
Hold, shift, slow            +0.117         +0.146        +0.219        +0.118        +0.118
Hold, shift, fast            −0.105         −0.051        −0.012        −0.097        −0.097
Sign-off setup, hold         +0.027 +0.174  not run       not run       not run       +0.047 +0.166
Fanout over the limit        0              2 taps        2 taps        0             0
Flat timing verdict          4 misses       1 miss        1 miss        1 miss        1 miss
===========================  =============  ============  ============  ============  =============

- ``top_route_5``: the trunk and the tap trim, with the shift repair as in release 1.0 (the
  scan clock's chains trimmed at the slow corner only). Every clock figure passes; two taps
  drove 9 and 10 tree cells, over Liberty's fanout limit of 8, which the split now mends.
- ``top_route_6``: ``top_route_5``'s clock trim database through a shift repair that sizes the
  chains at both corners by swaps of their cells alone.
- ``top_route_7``: the tap split, and the swap-only two-corner trim of ``top_route_6``.
- ``top_route_8``: as ``top_route_7``, the trim also trying one cell more at a chain's head or
  one fewer; it took one ``buf_4`` out of clk_cfg's chain and changed nothing else, and the
  layout's figures are ``top_route_7``'s. This is the layout that ``make`` builds.

Three more layouts tried a detour of long wires on the scan clock's way (below), on
``top_route_8``'s tree:

===========================  ============  ============  ============
Figure (limit)               top_route_9   top_route_10  top_route_11
===========================  ============  ============  ============
Top's flops, clk_core        4.913-4.989   4.904-4.985   4.913-4.988
Port registers (4.8-5.1)     4.913-4.966   4.904-4.972   4.913-4.966
clk_core skew, all (<= 0.7)  0.298         0.268         0.298
clk_cfg flops                4.774-4.967   4.791-4.949   4.774-4.967
Setup, func, slow            +0.015        +0.113        +0.015
Hold, func, slow             +0.231        +0.231        +0.231
Hold, func, fast             +0.096        +0.096        +0.096
Hold, shift, slow            +0.231        +0.080        +0.149
Hold, shift, fast            −0.010        −0.085        −0.010
Sign-off setup (slack)       not run       not run       −0.119
===========================  ============  ============  ============

- ``top_route_9``: a detour ahead of each mux's chain (below), with the two-corner trim aimed
  0.04 ns late at the slow corner.
- ``top_route_10``: detours also ahead of the early lane pins in place of their buffers alone.
- ``top_route_11``: ``make``'s build of commit ``3da6e98``, detours ahead of the muxes' chains,
  the trim aimed at the lanes' mean. The sign-off command's ``--only clocks,slack,electrical``
  passed clocks and electrical and failed slack: setup −0.119 ns at ``s_axis_tdata[118]``, whose
  path the global route stage's functional hold repair had given a 0.72 ns delay cell
  (``dlygate4sd3_1``, seen on the databases of each stage); flat timing read that path at
  +0.015 ns. Commit ``e09adc4`` took the detour out again, and ``make`` rebuilt
  ``top_route_8``, on which the same sign-off groups passed (setup +0.047 ns, hold +0.166 ns).

The router's own check found no violation in any of these layouts; global routing ended with 4
(``top_route_5``) and 5 (``top_route_7``, ``top_route_8``) gcell edges over the adjusted capacity,
none over the real one.

Scan-shift hold at the fast corner
----------------------------------

The failing paths are the ``m_axis`` outputs, launched by the packetizer's output slice and timed
against the clk_scan register at the mean arrival, which is a lane register. The shift repair now
reports the lanes' mean (the lane pins' routed arrival and the latency in the lane's views,
1.766 ns slow and 0.731 ns fast) and the top registers' centre at both corners, before and after
the trim (``top_route_7``, clk_core's mux):

.. code-block:: text

   lane pins, slow      2.753 2.383 2.571 2.591   mean 2.575   lanes' registers 4.341
   lane pins, fast      1.275 0.973 1.187 1.274   mean 1.177   lanes' registers 1.908
   top registers before the trim     4.572 slow   1.831 fast   (+0.231, -0.077 against the lanes)
   top registers after the trim      4.427 slow   1.795 fast   (+0.086, -0.113)

``flow/scan_path_report.tcl`` on ``top_route_8`` (both corners, derates off) gives where the two
paths scale apart:

.. code-block:: text

   point                               slow     fast    slow/fast
   clk_scan port buffer output         0.517    0.136   3.81
   chain ahead of the mux, per buf_4   0.12-0.15 0.05-0.06  2.35-2.40
   clock mux output                    2.586    1.006
   trunk root, level 1, tap            2.817, 3.359, 3.824   1.076, 1.318, 1.515
   top registers (mean of 200)         4.413    1.795   2.46
   lane pins                           2.383 to 2.752   0.973 to 1.275
   lanes' registers (pins + views)     4.341    1.908   2.28

From the port buffer on, the top's path (chain, mux, trunk and leaves, nearly all cell delay)
scales by 3.896 / 1.659 = 2.35 from fast to slow, and the lanes' path (the top's wires across the
die to the lane pins, then the lane's tree) by 3.824 / 1.772 = 2.16: the way to the lane pins
scales by only 1.98, as its delay is mostly the long wires to the far lanes, whose resistance and
capacitance change less between the corners than a cell's delay does. No mix of the library's
buffers and delay cells scales by less than about 1.8 at the chain's light loads, and every swap
among them moves the two corners by a ratio of 2.7 to 2.9; a whole cell more or fewer moves them
by about 1.9. Matching both corners within 0.01 ns would take some 28 swaps and five cells more
in a chain of 19, so the trim settles with the top's registers about 0.1 ns late at the slow
corner and 0.1 ns early at the fast one, and shift hold at the fast corner misses by 0.097 ns
(0.012 ns on ``top_route_6``, whose tree came out with the two corners' errors of the other sign).

A balance that holds at both corners needs the top's scan clock to take the same mix of wire and
cell delay as the lanes' does. The shift hold stage of commit ``3da6e98`` put a detour of two
``buf_8`` cells with a long wire between them ahead of each mux's chain, its length (0 to
1,600 um) chosen on placement estimates: 700 um for both muxes. On the routed top the registers
then stood 0.119 and 0.067 ns early at the slow corner and 0.083 and 0.090 ns early at the fast
one, errors of nearly the chain's own ratio, which the trim brought to +0.017/−0.027 ns (clk_cfg)
and +0.045/−0.046 ns (clk_core). The ``m_axis`` outputs then passed, and the worst shift hold at
the fast corner moved to lane 1's ``phy1_tx`` outputs (−0.010 ns): lane 1's clk_scan pin, padded
by eight buffers beside it to meet the far lanes' pins at the slow corner, comes 0.094 ns before
the pins' mean at the fast corner (1.042 against 1.136 ns). Detours ahead of the lane pins too
(``top_route_10``) were chosen on placement estimates that did not foretell the routed wires:
lane 1's pin came 0.36 ns before the pins' mean at the slow corner, and shift hold at the fast
corner fell to −0.085 ns. Release 1.1 keeps the chain without a detour (``top_route_8``), whose
sign-off slack passed, and the scan-shift hold at the fast corner stays in ``signoff/pending``
at −0.097 ns with this cause; the detour's best figure was −0.010 ns.

Attempts at the scan-shift hold at the fast corner, each at the cause above: the chains trimmed
at both corners by their cells (``top_route_6`` to ``top_route_8``), detours of long wire ahead
of the muxes' chains (``top_route_9``, ``top_route_11``), and detours ahead of the lane pins as
well (``top_route_10``).
