Release 1.3, first try: the tops' whole runs stopped on the DRC time-out
=========================================================================

Release 1.3 was to be release 1.2's design with functional ECO 1 on the lane: the lane's routed
database of release 1.2 with the patched logic brought in by the ECO stage
(``runs/eco1_layout_1.rst``, layout ``eco1_lane_4``), and release 1.2's top on four instances of
it. This try did not make the release: ``make signoff`` ended with exit status 2, since the two
tops' whole runs failed, each on the DRC run of the kit's extra rule sets, which had not finished
when the sign-off command's time-out came; release 1.2's top also failed ``record``. No tag was
made.

One machine (15 cores, 47 GB), a fresh clone of commit ``5f2e8bf`` that nothing else touched
during the runs, ``build/`` absent at the start, and the thread counts pinned: ``make signoff
THREADS=4 SIGNOFF_CORES=8``, started at 00:25:02 UTC on 2026-12-25. The ECO'd lane's and the ECO'd
top's ``signoff run --release`` ran in the same clone, each with an ``--out`` folder of its own,
once ``make signoff`` had built the layouts they judge (the lane's during the lanes' whole runs,
the top's during the tops' whole runs). Before the clone, a run of the figure groups with
``--record`` (bench, size, placement, routing, power, slack, constrained, exceptions; 8 min 21 s,
``-j 8``, out folder of its own) wrote the ECO'd top's figures to ``runs/signoff.csv``, in commit
``5f2e8bf`` itself; the ECO'd lane's figures are those of its whole run in
``runs/eco1_layout_1.rst``.

The three layouts came out the same byte for byte as in the working build: release 1.2's lane
``final.def`` (sha256 ``e9b4d1b5...``) and top ``final.def`` (``4ecf82cb...``) as in release 1.2,
and the ECO'd lane's ``final.def`` as ``eco1_lane_4`` (``53125ef1...``); the ECO'd top is
release 1.2's top layout with the ECO'd lane's GDS merged in. The GDS files carry
the time they were written and differ by that.

make signoff
------------

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Release 1.2's lane and the ECO'd lane,     about 7 min              built
synthesis to GDS and views
``fhg_lane`` (whole, -j 8)                 4,455 s (DRC last)       SIGNOFF PASS
``fhg_lane_eco1`` (whole, -j 8)            4,679 s (DRC last)       SIGNOFF PASS
Both tops, synthesis to GDS and timing     about 9 min              built
``fhg_top`` (whole, -j 8)                  12,266 s (DRC last)      SIGNOFF FAIL
``fhg_top_eco1`` (whole, -j 8)             12,239 s (DRC last)      SIGNOFF FAIL
``make flat-timing``                       (with the rows below)    PASS
``make scan-sim-lane``                                              PASS, 19 chains
``make scan-sim-top``                                               PASS, 92 chains
``make xcheck``                                                     PASS, 678 cycles
``make eco-checks``                                                 PASS (all three)
=========================================  =======================  ===================

.. code-block:: text

   signoff fhg_lane: SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff fhg_lane_eco1: SIGNOFF PASS fhg_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff fhg_top: SIGNOFF FAIL fhg_top (not signed off): 29 passed; failed: drc, record; not applicable: frozen, rebuilt, faults
   signoff fhg_top_eco1: SIGNOFF FAIL fhg_top_eco1 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   ERROR drc          2 of 3 items passed, 12266 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/fhg_top/drc/extra4.log
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 64, recorded as 56 (within 0.02)
           fail timed_endpoints: 39348, recorded as 37952 (within 759)
   flat: func  slow setup / fast hold     0.090 / 0.096    release 1.2's lanes
   flat: shift fast hold                  0.047            release 1.2's lanes
   flat: func  slow setup / fast hold     0.090 / 0.063    ECO'd lanes (make eco-checks)
   flat: shift fast hold                  0.042            ECO'd lanes (make eco-checks)
   exit 2 after 18217 s

Every other check of both tops' whole runs passed (gatesim 24 of 24, mutants, lvs 11 of 11,
and the rest); the same ``drc`` item failed in both: of the kit's extra rule sets, the fifth and
the first (``extra4`` and ``extra0``, each one KLayout process on one thread) were still running
after 180 minutes, the top level's time-out at the default patience of 3. The two tops' DRC runs
started at about 02:23 UTC side by side, beside the gatesim and mutant checks of both runs and the
ECO'd top's release run until about 03:22; from then on the four remaining KLayout processes had a
core each (96 % each). In release 1.2, on the machine of that time, the top's whole run ended
7,774 s in with its DRC done; on this machine the lanes' whole runs took 4,455 and 4,679 s side by
side, against 1,595 s for the lane alone in release 1.2. The layouts are the same byte for byte,
so the time-out follows the machine and the load, not the design; the top's DRC with the extra
rule sets has no result on this machine, and its markers are unknown.

``record`` on release 1.2's top failed on two figures that the top's configuration itself moved:
since the shift mode is timed at corners of its own with the lanes' shift models (the closed
pending row of ``README.rst``), ``constrained`` counts 39,348 timed endpoints and ``exceptions``
64 excepted ones, against 37,952 and 56 recorded in release 1.2. A run with ``--record`` of those
two checks renews them (``so_top_record`` below).

The ECO'd lane's release run ran beside the lanes' pair from 01:21 UTC, so the three runs' times
are longer than alone.

signoff run --release
---------------------

=========================================  ==========  ==================================
Run                                        Time        Verdict
=========================================  ==========  ==================================
``fhg_lane_eco1 --release -j 4``           4,800 s     SIGNOFF PASS
``fhg_top_eco1 --release -j 6``            2,459 s     SIGNOFF PASS
=========================================  ==========  ==================================

.. code-block:: text

   SIGNOFF PASS fhg_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fhg_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults

The release runs leave the kit's extra DRC rule sets out, which the sign-off command does for a
release of over 10,000 cells (``note: the kit's extra rules were not run``); the whole runs above
ran them. The lane's release run also passed ``frozen`` against release 1.2's routed lane (7 of
7 items: ports, pins, pin order, outline, clock tree and placement unchanged outside the cells
that ``except`` names) and ``record`` (18 of 18 figures within 2 % of ``runs/signoff.csv``).

so_top_record
-------------

In the working build, whose release 1.2 top is the same byte for byte:
``signoff run signoff/fhg_top.toml --only constrained,exceptions --record --out
build/so_top_record -j 8`` (666 s): both checks passed (19 of 19 and 3 of 3 items), and
``runs/signoff.csv`` took ``timed_endpoints=39348`` and ``excepted_endpoints=64`` for
``fhg_top``, with the other two figures of those checks unchanged.

.. code-block:: text

   SIGNOFF PARTIAL fhg_top (not signed off): 2 passed; not applicable: record; not run: ...

What the next try changes
-------------------------

- ``runs/signoff.csv`` with release 1.2's top's two figures renewed.
- The tops' configurations give the sign-off command a patience that lets their extra rule sets
  finish on this machine.
