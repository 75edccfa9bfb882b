# Clock trim on the routed database
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set corners {slow fast}

# Pass the routed design on unchanged where the level has no port register window
if {![info exists CLOCK_TRIM_CLOCK]} {
  read_views
  read_db [file join $build route_detail.odb]
  puts "flow: no clock trim at this level"
  save_stage clock_trim
  exit 0
}

open_stage route_detail $corners
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_thread_count $ROUTE_THREADS

# Extract the routed wires of each corner
proc extract_corners {} {
  extract_routed
  foreach corner $::corners {
    set spef [file join $::build clock_trim_$corner.spef]
    write_corner_spef $corner $spef
    read_spef -corner $corner $spef
  }
}
extract_corners
report_corner_slack $corners

# Find the port registers of the fabric and the timing unit
# These are the flops that the ports' inputs reach and the flops that drive their outputs.
set port_inputs [get_ports -filter "direction == input" $CLOCK_TRIM_INPUTS]
set port_outputs [get_ports -filter "direction == output" $CLOCK_TRIM_OUTPUTS]
set port_pins {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] [get_fanin -to $port_outputs -startpoints_only]] {
  set cell [get_cells -of_objects $pin]
  if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
    lappend port_pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
  }
}
set port_pins [lsort -unique $port_pins]
if {![llength $port_pins]} {
  error "flow: no port registers found for the clock trim"
}

proc port_spread {} {
  set times [lmap pin $::port_pins {pin_arrival $pin $::CLOCK_TRIM_CLOCK slow}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lassign [port_spread] low high
puts [format "flow: %d port registers at %.3f to %.3f ns, window %s ns" [llength $port_pins] $low $high $CLOCK_TRIM_WINDOW]

# Find the root delay chain, which every register behind the clock mux shares
set chain {}
foreach inst [[block] getInsts] {
  if {[string match "${CLOCK_TRIM_CLOCK}_delay*" [$inst getName]]} {
    lappend chain $inst
  }
}
if {![llength $chain]} {
  error "flow: no root delay chain of $CLOCK_TRIM_CLOCK"
}
set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]

# Choose the swaps that centre the port registers in the window
# Every register behind the chain moves by the same delay, so one register's arrival measures a
# swap. Each round takes the single swap that brings the centre nearest the aim, until none helps.
lassign $CLOCK_TRIM_WINDOW window_low window_high
set aim [expr {($window_low + $window_high) / 2.0}]
set probe [lindex $port_pins 0]
set offset [expr {($low + $high) / 2.0 - [pin_arrival $probe $CLOCK_TRIM_CLOCK slow]}]
proc centre {} {
  return [expr {[pin_arrival $::probe $::CLOCK_TRIM_CLOCK slow] + $::offset}]
}
foreach inst $chain {
  unset_dont_touch [get_cells [$inst getName]]
}
set swaps {}
set current [centre]
puts [format "flow: port register centre %.3f ns, aim %.3f ns" $current $aim]
for {set round 0} {$round < $CLOCK_TRIM_ROUNDS && abs($current - $aim) > $CLOCK_TRIM_TOLERANCE} {incr round} {
  set best {}
  set best_error [expr {abs($current - $aim)}]
  foreach inst $chain {
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    foreach cell $CLOCK_TRIM_CELLS {
      if {$cell eq $original} continue
      replace_cell $name $cell
      set error [expr {abs([centre] - $aim)}]
      if {$error < $best_error - 0.001} {
        set best [list $name $cell $original]
        set best_error $error
      }
      replace_cell $name $original
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best name cell original
  replace_cell $name $cell
  lappend swaps $best
  set current [centre]
  puts [format "flow: %s from %s to %s, centre %.3f ns" $name $original $cell $current]
}
foreach inst $chain {
  set_dont_touch [get_cells [$inst getName]]
}
lassign [port_spread] low high
puts [format "flow: %d swaps, port registers at %.3f to %.3f ns" [llength $swaps] $low $high]
if {$low < $window_low || $high > $window_high} {
  puts "flow: the port registers still leave the window"
}

# Repair the paths that the move changed, and route what changed
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc [file join $build clock_trim_drc.rpt] -verbose 1
check_antennas

# Save the routed design before extraction, which drops the router's patches
save_stage clock_trim

# Report the port registers and slack on the new extraction
extract_corners
lassign [port_spread] low high
puts [format "flow: after the trim, port registers at %.3f to %.3f ns" $low $high]
report_corner_slack $corners
