Sign-off, top 1: whole runs of the top with its four lanes
==========================================================

The first whole run of the top (on the routed top of flat_timing_2) failed setup from the
depacketizer's shared data flops to lane 0's pins and the slew of three bit-mask pins of the flow
context SRAM:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_flowctx.u_mem/A_BM[0] 0.7492 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.33807 ns, u_depacketizer.dl_data[127]$_DFF_P_/Q to u_lane0/dl_data[127]

Its power, IR, DRC and LVS checks could not run, because the lane's own run had not written its
report yet. Its crossings and structure checks also showed two faults of the configuration (the
chip reset and loss of lock pass straight to the lanes' pins; the register port answers OKAY
always), since listed with their reasons.

Each lane now takes its downlink stream from a register stage beside it, and the top's tie nets
are kept from repair (flat_timing_3). The second whole run, on that layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.076625 ns (at least 0), u_packetizer.intake_lane[0]$_DFF_PP0_/Q to u_packetizer.in_data[118]$_DFF_P_/D; 4 of 16069 endpoints miss
   PASS  rtl          6 of 6 items passed
   PASS  power        13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed

=================================  ==============  ==============
Figure                             First run       Second run
=================================  ==============  ==============
setup WNS, func slow (ns)          −0.338          −0.077
pins over slew limits              3               0
endpoints missing setup            9               4
=================================  ==============  ==============

Open: the packetizer's intake still misses by 77 ps on four endpoints, where the four lanes'
uplink slices meet across the die; the levels check waits for a lane run that passes; DRC of the
top is recorded in ``signoff/pending`` when its run ends.
