Top route 4: port buffers, constant nets, scan clock and input hold
===================================================================

This record covers the top's layouts built on the lane of ``lane_route_8`` (unchanged, the same
``final.def`` and ``final.gds`` bit for bit) after the whole run ``signoff_top_3``, which had
failed ``port_buffers`` and shift-mode ``port_skew``. Each layout was judged with the sign-off
command's ``--only`` groups (electrical, clocks, slack) in a folder of its own, and with
``make flat-timing``. The last layout comes from commit ``fe4882b``; flat timing of it is ``flat_timing_6``.

Port buffers
------------

The five inputs of ``signoff_top_3`` met logic because a setup repair on the routed wires had
taken out their buffers. A first attempt put a buffer back at the end of the shift repair, at the
port's pin. It also buffered every port whose first load was a hold repair's delay cell (162
ports), and ``scan_en``, whose tree then drove from one cell. Allowing delay cells, the next
layout buffered 63 inputs and sign-off passed ``port_buffers``, but two new failures came with it:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_flowctx.u_mem/A_BM[63] 0.6755 ns (at most 0.5952)
   fail hold/func/fast_1p32V_m40C: -0.00651 ns, s_axis_tkeep[12] to u_depacketizer.u_input_slice.out_data[140]

The buffers now go in at the clock trim stage, after its setup repair and before its hold repair,
so that hold is repaired with them in place: 38 inputs in the last layout.

Constant nets
-------------

The SRAM bit-mask pins hang on constant nets. Timing-driven global placement had strung 1,388
buffers on the top's constant nets from two tie cells (20 of them came from synthesis), and the
timer gives a constant net no slew, so no repair saw the slow ends. The detailed-placement stage
now takes those buffers out where the level keeps repair off its tie nets (the top only, the lane
being unchanged), and gives each constant input a tie cell beside it: 8,112 tie cells. The slew
failure did not come back.

Scan clock
----------

The shift hold stage now builds one chain ahead of each of the top's clock muxes, measured on the
registers behind that mux. Before routing:

.. code-block:: text

   flow: clk_scan through u_cfg_clock_mux.u_mux, register mean 3.857 ns after a chain of 18, lanes' mean 3.910 ns
   flow: clk_scan through u_core_clock_mux.u_mux, register mean 3.861 ns after a chain of 9, lanes' mean 3.910 ns

Sign-off's shift-mode ``port_skew`` passed on the next layout. The routed tree behind the muxes
came out later than placement's estimate, so the shift repair stage now trims both chains on the
routed wires to the lanes' mean (the lane pins' routed arrival plus the 1.766 ns that the lane's
views give):

.. code-block:: text

   flow: clk_scan, 338 registers at 4.326 to 4.412 ns, centre 4.369 ns, aim 4.253 ns
   flow: clk_scan, 1 buffers taken out of the chain, centre 4.246 ns
   flow: clk_scan, 405 registers at 4.441 to 4.818 ns, centre 4.630 ns, aim 4.253 ns
   flow: clk_scan, 3 buffers taken out of the chain, centre 4.263 ns

Input hold and parasitics
-------------------------

With the port buffer at the pin, sign-off read ``s_axis_tdata[98]`` to the input slice at
−0.135 ns of hold (slow) where the flow read +0.55 ns. The buffer drove a wire of 1.4 mm on
Metal5 and TopMetal1 (0.35 pF, 2 kOhm in both extractions; the Elmore delay of sign-off's SPEF is
0.34 ns to the loads), and sign-off's report gave the buffer's output 7 fF of load and the wire
next to no delay. Taking that for a difference in delay calculation, four layouts moved the port
buffer to the loads and repaired hold at these inputs with the wire left out:

=====================================================  =====================================
Hold repair at the fabric and timing-unit inputs        Sign-off (slack, both modes)
=====================================================  =====================================
buffer at the loads, as the flow reads the wires        hold −0.023 ns (1 endpoint)
minimum input delay 0.3 ns earlier, both modes          setup −0.085 ns (90 endpoints)
minimum input delay 0.1 ns earlier, both modes          setup −0.065 ns (9 endpoints)
wire left out, delay cell at the register, setup aim    setup −0.009 ns (3 endpoints)
0.1 ns
the same, setup aim 0.25 ns                             setup +0.028, hold +0.052 ns
=====================================================  =====================================

The whole run of the last of these (stopped after its first groups) then failed
``parasitics``: 72 of 58,236 loaded nets had no or partial parasitics, among them
``s_axis_tdata[102]``, ``[105]``, ``[109]``, ``[113]`` and ``[114]``, the nets of the new port
buffers, which were named after the bus port with its index (``s_axis_tdata[98]_port...``). The
SPEF that sign-off wrote had those nets whole (one connected network from the port to every
pin), and OpenSTA and the router's timer, reading the same files, found no partly annotated
driver. Named with the brackets made underscores (``s_axis_tdata_98__port``), the nets passed
``parasitics``, and slack passed with the plain hold repair: the misses above came from the
names, not from the wires. The mend and its margins are gone again (commit ``fe4882b``); the
buffers stand at the pins, as at the clock tree stage.

The shift repair had also loaded the fabric inputs with 1.2 ns of delay cells when it was given
0.3 ns in hand against their 32.552 ns shift budget, which broke functional setup at
``s_axis_tdata[59]`` by 1.18 ns in flat timing. Its session keeps these inputs to their
functional budget, as it keeps the PHY outputs.

Last layout
-----------

Built from commit ``fe4882b`` with ``make gds-top route-top`` (4 threads):

.. code-block:: text

   flow: 38 inputs given a port buffer again
   flow: after the trim, port registers at 4.781 to 5.096 ns
   flow: slow setup 0.03 hold 0.5          (functional, routed report)
   flow: fast setup 1.46 hold 0.17
   flow: slow setup 1.8 hold 0.21          (shift, on the lanes' shift models)
   flow: fast setup 5.8 hold 0.1

Sign-off ``--only parasitics,slack,electrical`` on this layout, built by hand from the same
scripts before the commit:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=8.138 setup_slack_ns=0.027392 hold_slack_ns=0.17391

The whole runs of this layout are in the release record. Flat timing of it is
``flat_timing_6``.
