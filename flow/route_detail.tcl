# Detailed route
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage route_global $corners
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_thread_count $ROUTE_THREADS

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing rule beside some cells, so only fill cells are used.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Route
set drc_report [file join $build route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Repair timing on the extracted wires of each corner
# Hold between the always-on and gated clk_core branches moves with the routed clock wires, so
# the last hold repair runs here, and the router then mends what it changed.
extract_routed
foreach corner $corners {
  set spef [file join $build route_detail_$corner.spef]
  write_corner_spef $corner $spef
  read_spef -corner $corner $spef
}
report_corner_slack $corners
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN

# Repair setup once more: the hold buffers on the fabric inputs lengthen their setup paths too
repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN

# Repair slew and load on the extracted wires, with a margin for sign-off's own extraction
repair_design -slew_margin $ROUTED_SLEW_MARGIN -cap_margin $ROUTED_SLEW_MARGIN

# Repair hold on the scan paths in shift mode too
# A level with partitions does this on their shift-mode models, in a stage of its own.
if {![info exists LANE_MODEL]} {
  unset_case_analysis [get_ports clk_scan]
  read_sdc [file join $root constraints $level.shift.sdc]
  report_corner_slack $corners
  repair_timing -hold -hold_margin $ROUTED_SHIFT_HOLD_MARGIN
}
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $drc_report -verbose 1
check_antennas

# Save the routed design before extraction, which drops the router's patches
save_stage route_detail

# Report slack on the extracted wires of each corner, in shift mode
extract_routed
foreach corner $corners {
  set spef [file join $build route_detail_$corner.spef]
  write_corner_spef $corner $spef
  read_spef -corner $corner $spef
}
report_corner_slack $corners
