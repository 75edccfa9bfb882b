Release 1.3: functional ECO 1 on the lane
==========================================

Release 1.3 is release 1.2's design with functional ECO 1 on the lane: release 1.2's routed lane
database with the patched logic brought in by the ECO stage (``runs/eco1_layout_1.rst``, layout
``eco1_lane_4``), and release 1.2's top on four instances of it. It is commit ``c1c0667``, tagged
``v1.3``.

One machine (15 cores, 47 GB), a fresh clone of commit ``c1c0667`` that nothing else touched
during the runs, ``build/`` absent at the start, and the thread counts pinned: ``make signoff
THREADS=4 SIGNOFF_CORES=8``, started at 06:50:26 UTC on 2026-12-25. The ECO'd lane's and the
ECO'd top's ``signoff run --release`` ran in the same clone, each with an ``--out`` folder of its
own: the lane's from the start of the lane's whole run, the top's from the start of the top's
whole run, whose lane report it reads.

Since the first try (``runs/release_1.3_try_1.rst``), ``make signoff`` signs off the ECO'd design
alone: it builds release 1.2's lane and top and the ECO, runs the ECO'd lane's whole sign-off with
the project's checks beside it, then the ECO'd top's (``make signoff-1.2`` runs release 1.2's two
configurations whole). The ECO'd top's configuration leaves the kit's extra DRC rule sets out, as
at a release, since two of them had not finished after 180 minutes at that level; the ECO'd
lane's whole run keeps them. What that leaves unchecked is listed at the end.

The three layouts came out the same byte for byte as in the working build and in the first try:
release 1.2's lane ``final.def`` (sha256 ``e9b4d1b5...``) and top ``final.def``
(``4ecf82cb...``), and the ECO'd lane's ``final.def`` (``53125ef1...``); the ECO'd top is
release 1.2's top layout with the ECO'd lane's GDS merged in. The GDS files carry the time they
were written and differ by that.

make signoff
------------

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Release 1.2's lane and top and the         about 17 min             built
ECO'd lane, synthesis to GDS and views
``fhg_lane_eco1`` (whole, -j 8)            5,714 s (DRC last)       SIGNOFF PASS
``make flat-timing``                       beside the lane's run    PASS
``make scan-sim-lane``                                              PASS, 19 chains
``make scan-sim-top``                                               PASS, 92 chains
``make xcheck``                                                     PASS, 678 cycles
``make eco-checks``                                                 PASS (all three)
``fhg_top_eco1`` (whole, -j 8)             2,030 s (DRC last)       SIGNOFF PASS
=========================================  =======================  ===================

.. code-block:: text

   signoff fhg_lane_eco1: SIGNOFF PASS fhg_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff fhg_top_eco1: SIGNOFF PASS fhg_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   flat: func  slow setup / fast hold     0.090 / 0.096    release 1.2's lanes
   flat: shift fast hold                  0.047            release 1.2's lanes
   flat: func  slow setup / fast hold     0.090 / 0.063    ECO'd lanes (make eco-checks)
   flat: shift fast hold                  0.042            ECO'd lanes (make eco-checks)
   exit 0 after 8785.42 s

Flat timing of the top on the ECO'd lanes (``make eco-checks``): clk_core at 4.703 to 5.001 ns
over every flop, skew 0.298 ns, the 651 port registers at 4.916 to 5.001 ns, clk_rx at most
1.369 ns and clk_tx at most 1.513 ns with 0.069 ns skew; functional setup +0.090 ns, hold
+0.216 ns (slow) and +0.063 ns (fast); shift setup +3.918 ns, hold +0.216 ns (slow) and
+0.042 ns (fast). On release 1.2's lanes the same figures as in ``runs/release_1.2.rst``.

The ECO'd lane's whole run passed ``frozen`` against release 1.2's routed lane (7 of 7 items;
the ``except`` table allows 187 changes of the clock tree and 1,574 of the placement) and
``record`` (18 of 18 figures against ``runs/signoff.csv``); its DRC with the kit's extra rule
sets, the last check to end, took 5,714 s and found 0 markers.

signoff run --release
---------------------

=========================================  ==========  ==================================
Run                                        Time        Verdict
=========================================  ==========  ==================================
``fhg_lane_eco1 --release -j 4``           5,069 s     SIGNOFF PASS
``fhg_top_eco1 --release -j 6``            2,542 s     SIGNOFF PASS
=========================================  ==========  ==================================

.. code-block:: text

   SIGNOFF PASS fhg_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fhg_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults

The ECO'd top's release run: setup +0.107 ns (``s_axis_tdata[59]`` into the depacketizer's input
slice), hold +0.174 ns in the functional mode at the fast corner and +0.168 ns in the shift mode
(``scan_in[41]`` to lane 2's ``scan_in[3]``), mutants 30 of 30 and 19 of 20 (the survivor is the
depacketizer's quiet countdown, design review O4), power 329.1 mW, IR drop 0.100 % and 0.112 %.
The ECO'd lane's: setup +0.277 ns, hold +0.057 ns, frozen 7 of 7, record 18 of 18, mutants 27 of
30 and 19 of 20, power 64.79 mW. The release runs leave the kit's extra DRC rule sets out, which
the sign-off command does for a release of over 10,000 cells (``note: the kit's extra rules were
not run``); the top's whole run leaves them out by its configuration (``note: the kit's extra
rules were not run: decks.extra_rules is false``). In both top runs ``drc`` takes the lane as a
black box, passed in the ECO'd lane's whole run.

The whole runs ran one after the other: the lane's from 07:08 to 08:43 UTC, beside the project's
checks and the lane's release run (08:32), the top's from 08:43 to 09:17, beside the top's release
run (to 09:26). A run of the top's ``drc`` check alone with the extra rule sets ran beside them in
another folder (next section).

The kit's extra DRC rule sets at the top
----------------------------------------

The ECO'd top's configuration before this release (commit ``9f07ea2``, patience 6) still ran the
extra rule sets. Its ``drc`` check alone was run on the first try's clean clone, whose layouts are
the same byte for byte: ``signoff run signoff/fhg_top_eco1.toml --only drc -j 4 --out
/var/cache/chinook-measure/top_eco1_drc``, started at 06:51 UTC beside the release's runs. The
KLayout logs of its rule sets, read in that folder's ``drc/`` at 11:10 UTC; the session's end
stopped the run before ``extra0`` ended, so the check itself gave no verdict:

=========  ======================================  ==========  ==========================
Rule set   Rules                                   Time        Markers
=========  ======================================  ==========  ==========================
front      front end                               776 s       0
back       back end                                764 s       0
wells      n-well and buried layer                 466 s       0
extra1                                             1,232 s     0
extra2                                             2,069 s     0
extra3                                             1,910 s     0
extra4     latch-up (LU.c, LU.c1)                  12,987 s    0
extra5     metals, among them M3.d                 1,162 s     1 (M3.d)
extra0                                             over 4.1 h  not ended at 11:10 UTC
=========  ======================================  ==========  ==========================

The M3.d marker (Metal3 area under 0.144 um2) is the polygon (7145.695, 1386.16; 7145.985,
1386.36), 0.058 um2, in lane 3's north pin row: lane-local (874.415, 1366.16), the Metal3 pad of
the Via2 on the route to the pin ``reg_rdata[1]``. Release 1.2's top and the ECO'd top had the same
marker in the first try's whole runs (``extra5.lyrdb`` of both), so it is not the ECO's. In the lane's
own GDS (both release 1.2's and the ECO'd one) and in the top's GDS, where lane 3 is the same
``fhg_lane`` cell as the other three, that pad is joined by an L-shaped Metal3 wire to the Via3
under the pin, and the lanes' own whole runs find no M3.d marker. The file that the sign-off command
writes for the top's DRC (``drc/checked.gds``) holds the lanes as black boxes, as its log says
(``black boxes, not checked inside: fhg_lane``): read with KLayout, a 200 um square in a lane's
middle holds only the upper metals and vias (layers 25, 126, 133 and 134) and the outline, and
the lower layers are kept only in a band along the lanes' edges. Near the marker that band holds,
in lanes 0 to 2, the L-shaped wire and the Via3's Metal3 pad; in lane 3 neither, nor the Via2's
Metal2 wire, so the Via2's Metal3 pad stands alone. The marker thus looks like a fragment left by
the command's cut of the black-boxed lane, not a shape of the layout; this was read from the
files, and the command's cut itself was not traced. It stays an open item, and the release's own
runs, which leave the extra rules out, do not see it.

What this release leaves unchecked or open
------------------------------------------

- The top's DRC with the kit's extra rule sets, which its configuration leaves out: a separate
  run of them finds one M3.d marker in lane 3's pin row of the sign-off command's merged file,
  the same in release 1.2's top (above). Release 1.2's top whole run, on the machine of that time,
  ran them with 0 markers (``runs/release_1.2.rst``).
- DRC density was not checked, and fill is left to chip integration.
- The 166 registers that the ECO adds are outside the scan chains.
- Four mutants of the lane's draw and one of the top's draw survive (design review O4).
- The plan's proofs of the ECO's reused nets are combinational.
