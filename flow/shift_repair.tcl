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

# Trim the scan clock's chains on the routed wires
# The shift hold stage set the chain ahead of each of the level's clock muxes on placement wires,
# and the routed tree behind the muxes came out about 1 ns later, so that the level's registers
# took clk_scan over 1 ns after the lanes' registers in flat timing. Each chain is trimmed here to
# the lanes' mean, the lane pins' routed arrival and the latency that the lane's views give.
if {[info exists CTS_SCAN_BLOCK_LATENCY]} {
  global_route -start_incremental
  remove_fillers
  set lane_pins [lmap iterm [block_pins clk_scan] {string cat [[$iterm getInst] getName] /clk_scan}]
  set target [expr {[mean_arrival $lane_pins clk_scan] + $CTS_SCAN_BLOCK_LATENCY}]
  set muxes {}
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [root_port [$inst findITerm A1]] eq "clk_scan"} {
      lappend muxes $inst
    }
  }
  foreach inst $muxes {
    set sample [sample_pins [mux_flops $inst] 400]
    if {![regexp {clk_scan_mux(\d+)_delay} [[[$inst findITerm A1] getNet] getName] -> number]} {
      error "flow: no scan clock chain ahead of [$inst getName]"
    }
    trim_clock clk_scan $sample $target clk_scan_mux${number}_delay
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement $FILL_CELLS
  global_connect
  detailed_route -output_drc [file join $build shift_trim_drc.rpt] -verbose 1
  extract_corners
  report_corner_slack $corners
}

# Hold the PHY outputs to their functional budget while their shift hold is repaired
# This session sees no functional constraint, and a first repair put 2.5 ns of delay cells on
# the PHY outputs, which broke their functional setup by 0.6 ns. Their shift setup is bounded here
# to the functional budget (3.3 ns outside, less 0.05 ns in hand), counted from the clock edge
# without latency as the PHY's budget is, so hold buffers stop short of it.
set phy_required [expr {8.138 - 0.244 - 3.3 - 0.05}]
set_output_delay -clock clk_scan -max [expr {32.552 - 0.977 - $phy_required}] [get_ports phy*_tx_*]

# Hold the fabric and timing-unit inputs to their functional budget while their shift hold is
# repaired
# With only the shift budget (32.552 ns), a repair with 0.3 ns in hand took s_axis_tdata[59]
# 1.2 ns past its functional setup. The functional budget leaves 8.138 - 0.244 - 5.3 ns from the
# port (4.1 ns at the timing unit), less 0.05 ns in hand, after the same register's clock.
set scan_clock [at_mean_arrival clk_scan]
foreach {ports outside} [list {s_axis_* m_axis_*} 5.3 {tu_*} 4.1] {
  set inputs [get_ports -filter "direction == input" $ports]
  set_input_delay {*}$scan_clock -max [expr {32.552 - 0.977 - (8.138 - 0.244 - $outside - 0.05)}] $inputs
}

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
