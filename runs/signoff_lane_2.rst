Sign-off, lane 2: the lane signed off
=====================================

``signoff run signoff/fhg_lane.toml -j 10 --record`` on the lane of flat_timing_4 (lane_route_7),
with the depth-loop flags packed and the bench's new checks on lane 0. It took 1,630 s, DRC being
the longest check, and wrote the lane's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=65.967 period_ns=8.138 setup_slack_ns=0.37697 hold_slack_ns=0.095857 ...
   SIGNOFF PASS fhg_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

What closed the three failures of the first run:

- rtl: an unpacked array of one-bit flags with a reset (``depth_loop``) was numbered from its top
  element by the check's reader and from element 0 by synthesis, so the check paired each flag
  with its mirror. As a packed vector it reads the same to both, and synthesis gave a
  byte-identical netlist. The check now proves 9,832 of 9,838 registers, and the 64 random runs of
  20,000 cycles find no difference for the rest.
- mutants: 26 of 30 caught (at least 85%) and 17 of 20 in the control draw, after the bench gave
  lane 0 a spread map, a corrupted hyperframe marker and a depth loop on all eight containers. The
  survivors that remain are listed in the design review (O4).
- record: this run wrote the figures.

====================  ================  ==========
Figure                signoff_lane_1    This run
====================  ================  ==========
synth_cells           47,103            47,103
cell_area_um2         1,015,200         1,014,850
setup_slack_ns        0.398             0.377
hold_slack_ns         0.086             0.096
power_mw              65.98             65.97
IR drop VDD / VSS     —                 0.101 / 0.094 %
lines / branches      —                 99.5 / 98.7 %
====================  ================  ==========

Not judged here: DRC density (the check notes that it was not checked), and the inside of the
kit's SRAM, which is a black box.
