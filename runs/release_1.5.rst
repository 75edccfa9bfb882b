Release 1.5: the top's strip rows mended
==========================================

Release 1.5 is release 1.4 with the top's rows below the lanes mended (design review C34), the
port hold stage's legalization mended (C35), and the kit's extra DRC rule sets run on the top's
own area. The RTL and the lane are those of release 1.4; the lane's layout came out the same
byte for byte.

The fault
---------

Release 1.4's top broke the kit's pSD.b rule (pSD space or notch at least 0.31 um) below lane 2.
The top's sign-off configuration leaves the kit's extra rule sets (``sg13g2_maximal.drc``) out,
and pSD.b is one of them, so its whole run passed. A window of 60 by 45 um cut out of release
1.4's ``final.gds`` around the place and run through the kit's ``run_drc.py`` (the main deck
``ihp-sg13g2.drc`` and the extra rule sets, flat, no density) gives:

.. code-block:: text

   drc_windows: w00 (4188.0, -5.0; 4248.0, 40.0) 10 s, 2 markers, 59 on the cut
   drc_windows: marker pSD.b (4217.830, 7.380; 4218.000, 7.740)
   drc_windows: marker pSD.b (4217.830, 9.320; 4218.080, 11.160)
   drc_windows: FAIL: 1 windows, 0 failed to run, 2 markers, 14 s

The floorplan cuts the rows around the lanes and rebuilds the two rows between the core's south
edge and the lanes' halos under each lane. The rebuilt row began at the first whole site past the
lane's west halo edge and ended at the last whole site before its east one, while the rows left
in the channels end at the last whole site before a halo edge and begin at the first one after it.
Where a halo edge falls between sites, one site (0.48 um) stayed without a row and so without a
filler cell: at six places, in both rows, every lane edge but lane 2's east and lane 3's west.
Below lane 2's west edge that site lies between a ``sg13g2_fill_1`` at x 4217.28 um and a
``sg13g2_buf_8`` of the clock tree at 4218.24 um, whose pSD shapes, drawn past their cell edges,
stand 0.25 um apart. Windows of 60 by 40 um at the other five places, run through the same
decks the same way, gave no marker, and neither did the gap in the upper row here.

The floorplan check (``make check-top``) now has a rows item: at each height the rows meet, or a
macro or its halo stands between them. On release 1.4's placed top:

.. code-block:: text

   check: 1990 rows at 474 heights
   check: FAIL rows
   check:   0.48 um between rows ROW_1_1 and STRIP_1 at x 17.76, y 11.34, with no macro or halo there
   ...
   check:   and 2 more

Each rebuilt row now runs from the end of the row west of it to the start of the row east of it
(commit ``317a7f2``), and the check passes on the new top and on the lane.

Layouts
-------

The lane's stages did not run again: its floorplan stage ran (the script changed) and wrote the
same database, and the lane's ``final.def`` is release 1.4's (sha256 ``a40f79f4...``).

The top with the mended rows (top_route_22) stopped in the port hold stage. Global placement
started from other rows and placed the top anew, and at the routed top seven fabric ports came
below the stage's functional setup guard of 0.1 ns (at 0.016 to 0.081 ns), so the stage sized up
26 cells on their paths. The stage holds every placed cell while it legalizes the cells it
resized, and it told those apart by name, the slow session's plain names against the database's
escaped ones, so the resized registers were held too; four registers grown from ``sdfrbpq_1`` to
``sdfrbpq_2`` overlapped a held neighbour (``u_depacketizer.u_input_slice.out_data[100]`` and
``rebuffer2441`` among them), and the placement check stopped the stage; the router's lines are
in ``tools/logs/top_route_22_port_hold.txt``.

Release 1.4's top had resized one path, whose register had room. The stage now names the resized
cells as the database does and also frees the placed cells that a resized one overlaps (commit
``c8c5f2b``); a probe of the legalization on the same database with both changes gave no overlap.
In top_route_23 the stage resized 26 cells, freed 15 and held 57,890 where they were; the router
left 0 violations and 0 antenna violations. The flow's routed report: slow setup +0.03 ns, fast
hold +0.17 ns; global routing ended with 18 gcell edges over the adjusted capacity, all with free
tracks (release 1.4's top: 1).

Flat timing of the lane and top_route_23 (``make flat-timing``): functional setup +0.017 ns at the
slow corner and hold +0.095 ns at the fast one, shift setup +4.088 ns and hold +0.087 ns,
``clk_core`` at 4.873 to 5.060 ns (skew 0.187 ns), the port registers at 4.894 to 4.970 ns,
``clk_rx`` at most 1.399 ns (skew 0.085 ns) and ``clk_tx`` at most 1.443 ns (skew 0.076 ns): PASS.

The kit's decks on the top's own area
-------------------------------------

``make drc-windows-top`` (``flow/drc_windows.py``) cuts the top's own area out of its GDS in 30
windows, 17 across the band above the lanes, 8 along the strip below them and one in each of the
five channels, each reaching 20 um into the lanes, and runs the kit's ``run_drc.py`` on each in
flat mode: the main deck and the extra rule sets, without density. A marker counts where it lies
5 um or more inside every cut edge; the windows overlap by 12 um.

Its first run on top_route_23, in the working build, found no marker of the top's own, and 1,024
``metal1_pin_Offgrid`` markers on the flow context SRAM (windows w09 and w10). The kit's
``RM_IHPSG13_1P_256x64_c2_bm_bist.gds`` run alone through the same decks gives the same 1,024
markers (416 s): its Metal1 pin shapes lie off the 5 nm grid in the kit's own file. The lanes'
SRAM, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, gives none. The sign-off command takes the kit's macros
as black boxes. The script now runs each of the kit's macros under the top alone through the same
decks and lists a window's marker that equals one of the macro's, moved to the instance's place,
as the kit's, without counting it (commit ``0335c5a``). Tried on release 1.4's top with a window
on the SRAM's east end and the window at the seam: 52 offgrid markers listed as the kit's, the two
pSD.b markers counted, exit 1.

The band windows also cover lane 3's north pin row, where a run of the top's ``drc`` check alone
with the extra rule sets found one M3.d marker in release 1.3's merged file, in which the lanes
are black boxes cut down to a band along their edges (``runs/release_1.3.rst``). With the lane's
own shapes in the window, w14 holds no marker there.

Figures recorded before the release
-----------------------------------

A run of the top's figure groups with ``--record`` (bench, size, placement, routing, power,
slack, constrained, exceptions) on top_route_23 in the working build, with the lane's whole run
on the same lane GDS passed beside it (SIGNOFF PASS, 30 checks, ``lock`` among them), wrote the
top's figures (commit ``802cbdd``): setup +0.059 ns (``s_axis_tdata[26]`` into the depacketizer's
input slice), hold +0.174 ns, power 331.94 mW, cell area 986,549 um2, wire length 7.556 m.

Release
-------

One machine (15 cores, 47 GB), a fresh clone of commit ``cddafa0`` with ``build/`` absent at the
start and the thread counts pinned: ``make signoff THREADS=4 SIGNOFF_CORES=8``, started at
14:54 UTC on 2026-12-26. It built both levels to GDS (the lane by 14:56, the top by 15:04) and
ran the project's checks beside the lane's whole run. It was stopped at 15:13, in the window DRC
of the script's first form, which would have counted the kit's SRAM markers above, and in the
lane's whole run. The clone then came to commit ``802cbdd`` (the script's change and the top's
figures record, a fast-forward), its ``build/drc_windows`` and ``build/signoff`` were removed, and
``make signoff`` with the same settings started again at 15:30:52: every stage's inputs were
unchanged, so it rebuilt nothing and ran the checks and both whole runs. The top's ``signoff run
--release`` started once the lane's whole run had passed (16:13), with an ``--out`` folder of its
own.

The layouts are the working build's byte for byte: the lane's ``final.def`` (sha256
``a40f79f4...``, release 1.4's) and the top's (``f6efe335...``).

=========================================  =======================  ===================
Step                                       Time                     Result
=========================================  =======================  ===================
Lane and top, synthesis to GDS and views   about 10 min             built
``fhg_lane`` (whole, -j 8)                 2,365 s                  SIGNOFF PASS
``make flat-timing``                       beside the lane's run    PASS
``make scan-sim-lane``                                              PASS, 19 chains
``make scan-sim-top``                                               PASS, 92 chains
``make xcheck``                                                     PASS, 678 cycles
``make link-reset-check``                                           PASS, 48 loads
``make check-top``                                                  PASS, 10 items, rows among them
``make drc-windows-top``                   1,507 s                  PASS, 30 windows
``fhg_top`` (whole, -j 8)                  1,609 s                  SIGNOFF PASS
``fhg_top --release -j 6``                 2,142 s                  SIGNOFF PASS
=========================================  =======================  ===================

.. code-block:: text

   signoff fhg_lane: SIGNOFF PASS fhg_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff fhg_top: SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
   exit 0 after 3983 s
   flat: func  slow setup                         0.017   >= 0               pass
   flat: func  fast hold                          0.095   >= 0               pass
   flat: shift fast hold                          0.087   >= 0               pass
   link-reset: 48 endpoints, 0 failing
   check: 1990 rows at 474 heights
   check: pass rows
   drc_windows: the kit's RM_IHPSG13_1P_256x64_c2_bm_bist alone, 1 instances, 397 s, 1024 markers
   drc_windows: the kit's RM_IHPSG13_2P_512x32_c2_bm_bist alone, 12 instances, 611 s, 0 markers
   drc_windows: 1024 markers that the kit's macros give alone, not counted: metal1_pin_Offgrid 1024
   drc_windows: pass: 30 windows, 0 runs failed, 0 markers, 1507 s
   SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults   (release)

``lock`` ran in both whole runs and in the top's release run (2 of 2 items each), with the
locked limits linked beside the clone. The top's release run gave the whole run's figures: setup
+0.059 ns, hold +0.174 ns in both modes at the fast corner, power 331.9 mW, IR drop 0.130 %,
mutants 29 of 30 and 19 of 20, DRC 590 rules (``note: the kit's extra rules were not run: this is
a release of over 10,000 cells``).

Lane (whole run): the same figures as release 1.4's: setup +0.423 ns, hold +0.096 ns, power 65.38
mW, IR drop 0.065 % (VDD) and 0.098 % (VSS), mutants 28 of 30 and 19 of 20, lines 99.6 % and
branches 98.9 %, DRC with the extra rule sets 862 rules and 0 markers. Its layout is release 1.4's,
whose ``signoff run --release`` passed (``runs/release_1.4.rst``); it was not run again.

Top (whole run): setup +0.059 ns (``s_axis_tdata[26]`` into the depacketizer's input slice), hold
+0.174 ns at the fast corner, power 331.9 mW with each lane at the 65.38 mW of its own run, IR drop
0.130 % (VDD) and 0.107 % (VSS), mutants 29 of 30 and 19 of 20 (the survivor is the
depacketizer's quiet countdown, O4), ``levels``, ``lock`` and ``record`` (18 of 18) PASS. DRC and
LVS take the lanes as black boxes passed in the lane's report, and the kit's SRAM as a black box;
the configuration leaves the kit's extra DRC rule sets out (``note: the kit's extra rules were not
run``), which ``make drc-windows-top`` ran on the top's own area.

CI
--

``.ci/run`` on a clean clone of commit ``292eeb2`` (the last change that CI runs; the records and
documents alone come after it) with an empty ``HOME``, while the top's release run shared the
machine: exit 0, ``6 passed, 0 failed``, 988 s. ``ci-early`` 251 s, ``ci-equiv`` 15 s,
``link-reset-check`` 11 s, ``ci-floorplan`` 2 s (the lane's floorplan check, rows among its
items); the function step's bench runs took 94 and 95 s in all at the two levels.

Not run or not checked
----------------------

- The kit's extra DRC rule sets on the lanes' insides at the top: the top's TopMetal2 straps and
  TopVia2 over the lanes are checked only by the top's whole run, with the main deck; the lane's
  own shapes by the lane's whole run, with the extra rule sets.
- DRC density, and fill.
- The lane's ``signoff run --release``, whose layout is release 1.4's.
