# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Read the technology for wire load
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep scan flops, clock gates and hold cells for the layout steps
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# Keep registers as written, with their own polarity, so equivalence and sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL; hardened blocks stay instances
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)
link_design $top

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize, keeping the inner stages for the equivalence checker
synthesize -stages $out/stages
write_netlist $out/1_synth.v

# Report
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/timing.rpt
report_worst_slack -max > $out/slack.rpt
