# Detailed placement
source [file join [file dirname [info script]] setup.tcl]

open_stage scan_stitch
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Repair slew, capacitance and fanout, the scan nets included
estimate_parasitics -placement

# Give every constant input its own tie cell beside it, so that no tie net fans out to a whole SRAM bus
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
global_connect

# Keep repair off the tie nets where the level asks for it: the top's repair had strung up to 19
# buffers on single tie nets, which slowed an SRAM bit-mask pin past its slew limit
if {$TIE_NETS_DONT_TOUCH} {
  set tie_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_tie*"] -filter "direction == output"]]
  set_dont_touch $tie_nets
  puts "flow: [llength $tie_nets] tie nets kept from repair"
}

repair_design

# Repair setup on the placed wires, so that long nets across the die get buffers before the tree
repair_timing -setup -setup_margin 0.0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

save_stage place_detail
write_def [file join $build placed.def]

# Report timing at the slow corner, functional mode
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
