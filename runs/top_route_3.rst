Top route 3: the top around the wider lanes
===========================================

This record covers the top's layouts around the lane of ``lane_route_8``, each built from its
synthesized netlist in minutes, and what each changed. Flat timing is the project's own
(``make flat-timing``); the figures of the last layout are in ``flat_timing_5``.

Packetizer intake
-----------------

On the first routed top around the wider lanes, setup at the slow corner was +0.092 ns at the
packetizer's intake, inside 0.1 ns of failing::

   u_packetizer.intake_lane[0]/Q -> 4-way mux over g_ul_slice[0..3] -> u_packetizer.in_data[28]/D
   0.092   slack (MET)

The four lanes' uplink slices sit beside their lanes, up to 4 mm from the packetizer, and the mux
ran over those wires. A second register slice per lane now stands beside the packet engines
(``rtl/top/fhg_top.sv``), so the long wires end at flops. The top gained about 1,400 flops, its
eleven core scan chains grew from 583 to 773 flops, and the top now has fifteen core chains of
566 to 567 flops (92 scan ports).

Clock arrival at the lane pins
------------------------------

The lane is built to 4.9 ns less the arrival *D* at its ``clk_core`` pin. Before routing, the
top's tree reached the four lane pins at 0.88 to 0.92 ns in one placement and 0.98 to 1.10 ns in
the next. Padding can only add delay, so the pins are aimed at 1.12 ns before routing (a smaller
or larger buffer takes the last step where a whole sg13g2_buf_4 overshoots) and *D* is 1.29 ns,
the routed arrival that flat timing gave. The lanes' flops then sit at 4.73 to 4.98 ns.

==========================  ==============  ==============  ==============
Layout                      first           D = 1.06 ns     D = 1.29 ns
==========================  ==============  ==============  ==============
Lane pins before routing    0.96 to 1.01    0.96 to 1.01    1.07 to 1.16
Lanes' flops, flat          4.58 to 4.71    4.93 to 5.10    4.73 to 4.98
==========================  ==============  ==============  ==============

Clock trim
----------

The top's own flops take their delay from a chain ahead of the top's clock mux, sized on
placement estimates. The routed trunk moved between layouts of the same settings, so the fabric
and timing-unit port registers came out at 4.77 to 4.94, 5.02 to 5.17, 5.41 to 5.66 and 5.32 to
5.52 ns in four layouts, against their 4.8 to 5.1 ns window. The clock trim stage
(``flow/clock_trim.tcl``) works on the routed database with extracted arrivals: it takes whole
buffers out of the chain where it is too long and swaps chain cells for faster or slower buffers
or a delay cell, then repairs timing and lets the router mend what changed. It centres
``clk_cfg`` on 4.9 ns as well, whose flops had reached 5.317 ns. On the last layout::

   flow: clk_core, 651 registers at 5.321 to 5.524 ns, centre 5.423 ns, aim 4.925 ns
   flow: clk_core, 4 buffers taken out of the chain, centre 4.924 ns
   flow: clk_cfg, 338 registers at 4.958 to 5.148 ns, centre 5.053 ns, aim 4.875 ns
   flow: after the trim, port registers at 4.827 to 5.030 ns
   flow: after the trim, clk_cfg registers at 4.784 to 4.974 ns

Scan-shift hold
---------------

The routing session repaired shift hold with the lanes' functional models loaded, and read
+0.17 ns where flat timing read -0.04 ns (top to lane 3 downlink inputs). A shift repair stage
(``flow/shift_repair.tcl``) now works on the lanes' shift models. Left free, it put four
sg13g2_dlygate4sd3_1 on each PHY transmit output, and flat functional setup fell to -0.603 ns
there; the stage now bounds those outputs to their functional budget, less 0.05 ns.

Pins
----

With the wider lanes, lane 1's and lane 2's scan pins fell among the fabric pins at the middle
of the north edge, and the router left two Metal3 spacing markers between them. Those pins now
go to the lane's part of the edge outside the fabric span, and ``scan_en`` stands beside the
fabric as listed. The router's DRC reports of every later layout are empty.

What stayed open
----------------

The top's own tree spreads its flops over about 0.6 ns after routing (4.44 to 5.08 ns on the last
layout), against 0.25 ns before routing. The fabric ports are timed from the mean arrival over
all registers, and on the last layout flat timing misses three figures at those ports: functional
setup -0.062 ns (``m_axis_tdata[29]``), functional hold at the fast corner -0.009 ns
(``m_axis_tdata[56]``) and scan-shift hold at the slow corner -0.453 ns (``s_axis_tlast`` into
the input slice). Holding the tree to 0.15 ns of skew made the tree slower and brought the lane
pins to 1.09 to 1.23 ns before padding, past their aim, so that setting was withdrawn. A layout two
runs earlier missed only scan-shift hold at lane 1's PHY outputs (-0.069 ns); the three layouts
since then were different placements of the same design and settings (one with a Metal1 strip
also over the flow context SRAM) and none came closer.
