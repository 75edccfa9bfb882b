# Router options of the lane's functional ECO stage, sourced by flow/eco_lane.tcl
# Hold repair of this router also pads ends that already meet the margin; in the ECO it padded 141
# of the lane's output ports, which moved their timing for the top. It repairs only ends that miss.
set ::ECO_HOLD_ARGS {-hold_missed_only}
