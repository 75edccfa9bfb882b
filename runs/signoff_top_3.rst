Sign-off, top 3: the top around the wider lanes, two checks failed
===================================================================

``signoff run signoff/fhg_top.toml -j 12 --record``, started at 20:16 on the top of
``top_route_3`` (commit ``a6fe099``) after ``signoff_lane_4`` had passed. The session was stopped
at 21:35, before the last two of the DRC deck's extra rule sets (run flat, on one core) had ended,
so the run wrote no verdict and no figures. What it had printed by then:

.. code-block:: text

   PASS  bench        25 of 25 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 114 s
   FAIL  electrical   18 of 19 items passed, 124 s
         fail port_buffers: 5 ports meet logic with no buffer or pad between: s_axis_tdata[108],
         s_axis_tdata[112], s_axis_tdata[54], s_axis_tdata[63], s_axis_tlast
   PASS  slack        42 of 42 items passed, 125 s
         note: timed by the project's Liberty views as given, not flat: fhg_lane
   FAIL  clocks       12 of 13 items passed, 364 s
         fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.0094 ns (at most 0.97656),
         u_regfile.w_data[31]$_DFFE_PP_/CLK at 3.49, mean 4.499; 104 of 785 port registers over
   PASS  rtl          6 of 6 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  power        13 of 13 items passed, 473 s
   PASS  routing      6 of 6 items passed, 483 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  lvs          11 of 11 items passed, 804 s

The static drop in the ``ir`` check's logs is 0.11% on VDD and 0.12% on VSS. Of the DRC deck, the
front, back and wells sets and extra sets 1, 2, 3 and 5 had finished with no marker; extra sets 0
and 4 were still running. The drc verdict, the power figure and the levels check are therefore
not known for this layout.

Causes of the two failures:

- port_buffers: at placement these five ports drove wire-length buffers that repair had put in
  place of their port buffers, and a later repair took those out again, so the ports meet logic
  directly. No stage puts a buffer back on such a port.
- port_skew in shift mode: one delay chain ahead of the top's clock muxes brings the top's
  registers to the lanes' mean ``clk_scan`` arrival, and it serves the deeper clk_core tree and
  the shallower clk_cfg tree alike, so the clk_cfg registers (``u_regfile``) come out about 1 ns
  early. The clk_core tree grew with the register stage beside the packet engines.

Both stand in ``signoff/pending``, and the design review lists them (O8, O9). Timed with the
lanes' slow Liberty, the flow's routed report of this top reads setup +0.12 ns where flat timing
of the same layouts reads -0.062 ns (``flat_timing_5``), because the fabric ports are timed from a
mean arrival that counts the lanes' registers through their models in one and through their
netlists in the other.
