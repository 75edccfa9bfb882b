Release 1.1
===========

One machine (15 cores, 47 GB), a fresh clone of commit ``c318b4a`` that nothing else touched
during the runs, ``build/`` absent at the start, and the thread counts pinned: ``make signoff
THREADS=4 SIGNOFF_CORES=8``, started at 07:21:39 UTC on 2026-12-24. The lane's and the top's
``signoff run --release`` ran in the same clone, each with an ``--out`` folder of its own, once
``make signoff`` had built their layouts (the lane's after its whole run, the top's during the
top's whole run). Before the clone, a run of its own with ``--record`` over the figure groups
(bench, size, placement, routing, power, slack, constrained, exceptions) wrote the top's figures
of this layout, commit ``c318b4a`` itself; the lane's figures were those of release 1.0, whose
lane layout this is.

Both levels' layouts came out the same byte for byte as in the working build: the lane's
``final.def`` as in release 1.0 (sha256 ``e9b4d1b5...``), the top's as ``top_route_8`` in
``runs/top_tree_1.rst`` (``1efe059a...``).

make signoff
------------

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Lane, synthesis to GDS and views           2 min 37 s               built
Lane, ``signoff run`` (whole, -j 8)        about 2,265 s            SIGNOFF PASS
Top, synthesis to GDS and routed timing    about 3 min 30 s         built
Top, ``signoff run`` (whole, -j 8)         about 8,530 s            SIGNOFF PASS
``make flat-timing``                       (with the rows below)    FAIL, 1 miss
``make scan-sim-lane``                                              PASS, 19 chains
``make scan-sim-top``                                               PASS, 92 chains
``make xcheck``                                                     PASS, 678 cycles
=========================================  =======================  ===================

.. code-block:: text

   SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat: clk_core at the top's flops 4.901 to 4.995 ns, mean 4.932
   flat: clk_core at the lanes' flops 4.680 to 4.888 ns, mean 4.770
   flat: shift fast hold                         -0.097   >= 0               FAIL
   flat: FAIL, 1 misses
   scan-sim fhg_lane: PASS (19 chains)
   scan-sim fhg_top: PASS (92 chains)
   xcheck fhg_top: PASS (678 clk_core cycles from reset release)
   exit 2 after 11224 s

``make signoff`` ends with exit status 2 because flat timing failed; it runs every step and fails
if any did. This time flat timing ran on the layouts that the target built: the target now builds
the routed timing stages that write the top's parasitics (design review C20). Its figures are those
of ``top_route_8`` in ``runs/top_tree_1.rst``: every clock figure passes (the top's flops 4.901 to
4.995 ns, port registers 4.905 to 4.963 ns, skew 0.315 ns, clk_cfg 4.793 to 4.953 ns, clk_rx and
clk_tx at most 1.512 ns with 0.068 ns skew), functional setup +0.090 ns and hold +0.231 ns (slow)
and +0.087 ns (fast), shift setup +4.212 ns and hold +0.118 ns at the slow corner; shift hold at
the fast corner misses by 0.097 ns at the ``m_axis`` outputs.

The top's DRC took 8,524 s: its extra rule sets 0 and 4 ran 8,040 s and 5,657 s on one thread each,
and every rule set reported 0 errors (862 rules). Density was not checked.

signoff run --release
---------------------

=========================================  ==========  ==================================
Run                                        Time        Verdict
=========================================  ==========  ==================================
``fhg_top --release -j 6``                 1,402 s     SIGNOFF PASS
``fhg_lane --release -j 4``                1,841 s     SIGNOFF PASS
=========================================  ==========  ==================================

.. code-block:: text

   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs leave the kit's extra DRC rule sets out, which the sign-off command does for a
release of over 10,000 cells (``note: the kit's extra rules were not run``); the whole runs above
ran them.

README figures against this release
-----------------------------------

==========================================  ======================  ======================
README figure                               Release run             Value there
==========================================  ======================  ======================
Lane setup and hold                         ``fhg_lane --release``  +0.272, +0.091 ns
Top setup and hold                          ``fhg_top --release``   +0.047, +0.166 ns
Static IR drop, lane and top                both                    0.069 %, 0.112 %
Power, lane and top                         both                    63.61 mW, 324.2 mW
Lane die area                               ``fhg_lane --release``  2.794 mm²
Mutants, lane's own draw                    ``fhg_lane --release``  90 % (27 of 30)
Mutants, top's draw                         ``fhg_top --release``   93.3 % (28 of 30)
DRC, LVS, antenna, routing                  both                    pass, 0 markers
Flat timing figures                         ``make flat-timing``    1 miss, as README
Scan chains                                 ``make scan-sim-top``   92 chains, at most 567
Restart, worst resumption                   bench in both runs      71.55 us (lane 3)
==========================================  ======================  ======================

The top's sign-off setup slack, +0.047 ns, is now at the ``s_axis`` inputs
(``s_axis_tdata[22]``); in release 1.0 it was +0.027 ns at the packetizer intake.

Open at the release: the two rows of ``signoff/pending``, both the project's own, which the
sign-off command does not judge (flat timing's one miss, and the top's shift-mode timing through
the lanes, a 'tool:' row), and the open items of the design review (O4, O6 to O8). The design is
not signed off: the sign-off command passed at both levels, and flat timing, one of the project's
checks, failed.
