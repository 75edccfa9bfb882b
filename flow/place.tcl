# Global placement
source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Spread the cells, weighted by timing
global_placement -timing_driven -density $PLACE_DENSITY

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
