# Hold repair of the scan paths on the partitions' shift-mode models
# The clock tree stage repairs shift hold on the functional models, in which no scan pin of a
# partition is timed, so the paths from the top's scan ports into the lanes are repaired here.
set ::env(FLOW_MODE) shift
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set corners {slow fast}
read_corner_views $corners
read_db [file join $build cts.odb]
read_constraints [file join $root constraints $level.shift.sdc]
source [file join $platform setRC.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
report_corner_slack $corners

# Buffer the scan clock's long way to the lanes
# The functional constraints hold clk_scan at 0, so neither the tree nor the repairs of the other
# stages buffer it, and its one net runs across the die to the four lane pins.
repair_clock_nets
estimate_parasitics -placement

# Repair hold at both corners and legalize
repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack $corners

save_stage shift_hold
