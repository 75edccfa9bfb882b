Lane route 4: slew at an SRAM input after the last repair
=========================================================

The lane was routed with one clock mux and gate per domain and with hold repaired in both modes
after the first route. Sign-off's layout groups then failed on one SRAM input:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 219 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_downlink.u_jbuf0.u_mem/A_BM[18]
           0.6209 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed, 219 s
   PASS  clocks       16 of 16 items passed, 350 s

The flow's own routed report had the same pin at 0.612 ns, but only in the report file.

Cause
-----

No repair of slew or load ran after the tree, where hold repair at the SRAM inputs adds delay
cells with slow edges, and the post-route repair timed the pin on the slow corner's extracted
wires without looking at limits.

Fix
---

The detailed route stage runs ``repair_design`` after the post-route timing repair, with 10% of
each slew and load limit in hand for sign-off's own extraction. The routed report now prints the
count of pins over a slew, load or fanout limit.

The lane routed with the fix passed all six groups:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 254 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  clocks       16 of 16 items passed, 394 s
   SIGNOFF PARTIAL fhg_lane (not signed off): 6 passed

======================  ============  ===========
Figure                  This run      After fix
======================  ============  ===========
pins over slew limits   1             0
slow setup WNS (ns)     0.346         0.346
hold WNS (ns)           0.091         0.091
clock_latency_ns        4.881         4.881
clock_skew_ns           0.411         0.411
port_skew_ns            0.243         0.243
cell area (um2)         1,019,522     1,019,535
router violations       0             0
======================  ============  ===========

Not checked: drc, lvs, power, ir and the other groups of sign-off were not run.
