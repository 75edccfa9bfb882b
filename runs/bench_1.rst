Bench 1: first runs of the testbench on the RTL
===============================================

The first build of the top-level testbench with the whole RTL failed all twelve runs in the
simulator that sign-off uses, with the downlink playing zero IQ:

.. code-block:: text

   fail run/test=workload: ERROR 40448 ns: lane 0 playout: axc 0 frame 615712 played 000000000000000
   ERROR 108970 ns: DL_PACKETS (0024) reads 0, expected 1152..1152

Cause
-----

Three faults, found one behind the other:

- The bench wrote the design's inputs in the same time step as the clock edge, and the flops behind
  the clock muxes and gates took the new values. The first packet's header was then read as zero
  and discarded, and the parser stopped. The bench now drives every synchronous input 1 ns after
  the edge.
- The downlink staging count subtracted two 5-bit pointers at 6 bits, so it read 32 too high once
  the write pointer had wrapped, and ``dl_ready`` fell for 16 cycles on every fourth packet.
- The downlink writer only began to prepare a packet once it was wholly staged, which lost about
  three cycles a packet. A queue entry now opens at the first beat and completes at the last.

Fix and figures
---------------

=====================================  ===============  ===========
Figure                                 First build      After fixes
=====================================  ===============  ===========
runs passing                           0 of 12          12 of 12
FIGURE lane_iq_mbps (test=workload)    0.0              1843.2
worst group of one lane's packets      930 cycles       488 cycles
(test=burst, limit 512)
=====================================  ===============  ===========

Restart runs on the RTL (time from word lock to the first new uplink packet, and to aligned
playout; the specification allows 133 us):

=============================  ===============  ================
Run                            Uplink (us)      Playout (us)
=============================  ===============  ================
test=restart +lane=0           37.29            35.87
test=restart +lane=1           24.55            21.82
test=restart +lane=2           11.54            7.52
test=restart +lane=3           71.54            66.20
=============================  ===============  ================

Lane 3's word lock falls just after a K28.5, the slowest case. Not checked here: the runs on the
synthesized and routed netlists, coverage and mutants (see the sign-off records).
