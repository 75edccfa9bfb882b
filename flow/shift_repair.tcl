# Scan shift hold on the routed top
# The partitions are timed by their shift-mode models here. The session that routed the top read
# their functional models, whose clk_scan arrivals differ, and its shift repair read +0.17 ns of
# hold where these models and flat timing read -0.04 ns.
set ::env(FLOW_MODE) shift
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set corners {slow fast}

# Pass the routed design on unchanged at a level without partitions
if {![info exists LANE_MODEL]} {
  read_views
  read_db [file join $build clock_trim.odb]
  puts "flow: no partitions at this level"
  save_stage final
  write_def [file join $build final.def]
  write_verilog [file join $build final.v]
  exit 0
}

read_corner_views $corners
read_db [file join $build clock_trim.odb]
read_constraints [file join $root constraints $level.shift.sdc]
source [file join $platform setRC.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_thread_count $ROUTE_THREADS

# Extract the routed wires of each corner
proc extract_corners {} {
  extract_routed
  foreach corner $::corners {
    set spef [file join $::build shift_repair_$corner.spef]
    write_corner_spef $corner $spef
    read_spef -corner $corner $spef
  }
}
extract_corners
report_corner_slack $corners

# Hold the PHY outputs to their functional budget while their shift hold is repaired
# This session sees no functional constraint, and a first repair put 2.5 ns of delay cells on
# the PHY outputs, which broke their functional setup by 0.6 ns. Their shift setup is bounded here
# to the functional budget (3.3 ns outside, less 0.05 ns in hand), counted from the clock edge
# without latency as the PHY's budget is, so hold buffers stop short of it.
set phy_required [expr {8.138 - 0.244 - 3.3 - 0.05}]
set_output_delay -clock clk_scan -max [expr {32.552 - 0.977 - $phy_required}] [get_ports phy*_tx_*]

# Repair shift hold and route what changed
global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $ROUTED_SHIFT_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc [file join $build shift_repair_drc.rpt] -verbose 1
check_antennas

# Save the routed design before extraction, which drops the router's patches
save_stage final
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# Report shift-mode slack on the new extraction
extract_corners
report_corner_slack $corners
