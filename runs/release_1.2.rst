Release 1.2
===========

One machine (15 cores, 47 GB), a fresh clone of commit ``8d34020`` that nothing else touched
during the runs, ``build/`` absent at the start, and the thread counts pinned: ``make signoff
THREADS=4 SIGNOFF_CORES=8``, started at 13:08:31 UTC on 2026-12-24. The lane's and the top's
``signoff run --release`` ran in the same clone, each with an ``--out`` folder of its own, once
``make signoff`` had built both layouts (during the top's whole run). Before the clone, a run of
its own with ``--record`` over the figure groups (bench, size, placement, routing, power, slack,
constrained, exceptions) wrote the top's figures of this layout, commit ``8d34020`` itself; the
lane's figures are those of release 1.0, whose lane layout this is.

Both levels' layouts came out the same byte for byte as in the working build: the lane's
``final.def`` as in releases 1.0 and 1.1 (sha256 ``e9b4d1b5...``), the top's as ``top_route_16``
in ``runs/port_hold_1.rst`` (``4ecf82cb...``).

make signoff
------------

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Lane, synthesis to GDS and views           about 2 min              built
Lane, ``signoff run`` (whole, -j 8)        about 1,595 s            SIGNOFF PASS
Top, synthesis to GDS and routed timing    about 4 min              built
Top, ``signoff run`` (whole, -j 8)         about 7,775 s            SIGNOFF PASS
``make flat-timing``                       (with the rows below)    PASS
``make scan-sim-lane``                                              PASS, 19 chains
``make scan-sim-top``                                               PASS, 92 chains
``make xcheck``                                                     PASS, 678 cycles
=========================================  =======================  ===================

.. code-block:: text

   SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat: func  slow setup                         0.090   >= 0               pass
   flat: func  fast hold                          0.096   >= 0               pass
   flat: shift slow hold                          0.231   >= 0               pass
   flat: shift fast hold                          0.047   >= 0               pass
   flat: PASS
   scan-sim fhg_lane: PASS (19 chains)
   scan-sim fhg_top: PASS (92 chains)
   xcheck fhg_top: PASS (678 clk_core cycles from reset release)
   exit 0 after 9797 s

``make signoff`` ended with exit status 0: every step passed. Flat timing of the top with its
four lanes passes every figure: clk_core at 4.695 to 5.001 ns over every flop (the top's 4.897 to
5.001 ns, the lanes' 4.695 to 4.885 ns), skew 0.306 ns, the 651 port registers at 4.916 to
5.001 ns, clk_cfg at 4.783 to 4.969 ns, clk_rx and clk_tx at most 1.512 ns with 0.068 ns skew;
functional setup +0.090 ns, hold +0.231 ns (slow) and +0.096 ns (fast); shift setup +3.921 ns and
hold +0.231 ns at the slow corner, hold +0.047 ns at the fast corner. The times of the two whole
sign-off runs are read from the files' times and the log's step times: DRC, with the kit's extra
rule sets, finished last in both, at 1,594 s into the lane's run and 7,774 s into the top's, with
0 markers at both.

signoff run --release
---------------------

=========================================  ==========  ==================================
Run                                        Time        Verdict
=========================================  ==========  ==================================
``fhg_top --release -j 6``                 1,307 s     SIGNOFF PASS
``fhg_lane --release -j 4``                1,663 s     SIGNOFF PASS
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
Top setup and hold                          ``fhg_top --release``   +0.107, +0.174 ns
Static IR drop, lane and top                both                    0.069 %, 0.112 %
Power, lane and top                         both                    63.61 mW, 324.3 mW
Lane die area                               ``fhg_lane --release``  2.794 mm²
Mutants, lane's own draw                    ``fhg_lane --release``  90 % (27 of 30)
Mutants, top's draw                         ``fhg_top --release``   93.3 % (28 of 30)
DRC, LVS, antenna, routing                  both                    pass, 0 markers
Flat timing figures                         ``make flat-timing``    PASS, as README
Scan chains                                 ``make scan-sim-top``   92 chains, at most 567
Restart, worst resumption                   bench in both runs      71.55 us (lane 3)
==========================================  ======================  ======================

The top's sign-off setup slack, +0.107 ns, is at the ``s_axis`` inputs
(``s_axis_tdata[59]`` into the depacketizer's input slice); in release 1.1 it was +0.047 ns at
``s_axis_tdata[22]``. Its hold, +0.174 ns, is inside the depacketizer (``stage_time``).

With every check of the sign-off command and every project check passing from the clean clone,
release 1.2 is the first signed-off release. Open at the release: the ``signoff/pending`` row on
the top's shift-mode timing through the lanes (a 'tool:' row, for which flat timing stands in),
and the open items of the design review (O4, O6, O7).
