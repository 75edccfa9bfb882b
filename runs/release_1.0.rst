Release 1.0
===========

One machine (15 cores, 47 GB), a clean clone of commit ``fe4882b`` with ``build/`` an empty
folder, and the thread counts pinned: ``make signoff THREADS=4 SIGNOFF_CORES=8``, started at
23:10:38 UTC on 2026-12-23. The lane's and the top's ``signoff run --release`` followed in the
same clone, each with an ``--out`` folder of its own, the first two while the top's whole run of
``make signoff`` was still in its DRC. An earlier ``make signoff`` on commit ``9659391`` was
stopped in the lane's run, once a working run of the top had failed ``parasitics``
(``runs/top_route_4.rst``), and is not counted. While the top's whole run went on, the commits
of the hand-off target and of the top's record were pulled into the clone; neither is an input of
a layout, and the record is what that run's ``record`` check read at its end.

make signoff
------------

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Lane, synthesis to GDS and views           2 min 17 s               built
Lane, ``signoff run`` (whole, -j 8)        2,208 s                  SIGNOFF PASS
Top, synthesis to GDS                      about 3 min              built
Top, ``signoff run`` (whole, -j 8)         7,954 s                  SIGNOFF PASS
``make flat-timing``                       43 s for these four      FAIL, 4 misses
``make scan-sim-lane``                     (with the row above)     PASS, 19 chains
``make scan-sim-top``                      (with the row above)     PASS, 92 chains
``make xcheck``                            (with the row above)     PASS, 678 cycles
=========================================  =======================  ===================

.. code-block:: text

   SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat: FAIL, 4 misses
   scan-sim fhg_lane: PASS (19 chains)
   scan-sim fhg_top: PASS (92 chains)
   xcheck fhg_top: PASS (678 clk_core cycles from reset release)
   exit 2 after 10524 s

``make signoff`` ends with exit status 2 because flat timing failed; it runs every step and
fails if any did. The lane's layout came out the same as in the working build (``final.def``
equal byte for byte), and so did the top's; the GDS files carry the time of writing and differ
there.

signoff run --release
---------------------

=========================================  ==========  ==================================
Run                                        Time        Verdict
=========================================  ==========  ==================================
``fhg_lane --release -j 6``                1,276 s     SIGNOFF PASS
``fhg_top --release -j 6``                 1,344 s     SIGNOFF FAIL: record
``fhg_top --record --only ...`` (figures)  308 s       16 figures written
``fhg_top --release -j 8``                 1,204 s     SIGNOFF PASS
=========================================  ==========  ==================================

.. code-block:: text

   SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fhg_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's first release run failed only ``record``: the committed record still held the figures of
the top before the lanes' new outline (``signoff_top_2``), and six of them had moved by more than
2% (die area 13.39 against 14.95 mm², synthesized cells 27,891 against 33,644, timed endpoints,
wire length, core and cell area). A release may not write the record, so a run of its own with
``--record`` and the groups that give figures (bench, size, placement, routing, power, slack,
constrained, exceptions) wrote them, commit ``3965f07``; the second release run compared against
them. The top's whole run of ``make signoff`` reads the record at its end, after that commit had
come into the clone.

The release runs leave the kit's extra DRC rule sets out, which the sign-off command does for a
release of over 10,000 cells (``note: the kit's extra rules were not run``). The whole runs of
``make signoff`` ran them: the top's DRC took 7,946 s, its longest two extra rule sets 7,416 s
and 5,311 s on one thread each, and every rule set reported 0 errors (862 rules). Density was not
checked in any run.

README figures against this release
-----------------------------------

==========================================  ======================  ======================
README figure                               Release run             Value there
==========================================  ======================  ======================
Lane setup and hold                         ``fhg_lane --release``  +0.272, +0.091 ns
Top setup and hold                          ``fhg_top --release``   +0.027, +0.174 ns
Static IR drop, lane and top                both                    0.069 %, 0.113 %
Power, lane and top                         both                    63.61 mW, 323.8 mW
Lane die area                               ``fhg_lane --release``  2.794 mm²
Mutants, lane's own draw                    ``fhg_lane --release``  90 % (27 of 30)
Mutants, top's draw                         ``fhg_top --release``   93.3 %
DRC, LVS, antenna, routing                  both                    pass, 0 markers
Flat timing figures                         ``make flat-timing``    4 misses, as README
Scan chains                                 ``make scan-sim-top``   92 chains, at most 567
Restart, worst resumption                   bench in both runs      71.55 us (lane 3)
==========================================  ======================  ======================

Open at the release: the two rows of ``signoff/pending``, both the project's own, which the
sign-off command does not judge (flat timing's four misses, and the top's shift-mode timing
through the lanes, a 'tool:' row), and the open items of the design review (O4, O6 to O8).
