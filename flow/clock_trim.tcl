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

proc spread {pins clock} {
  set times [lmap pin $pins {pin_arrival $pin $clock slow}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Flops of a clock, SRAMs and clock gates left out
proc clock_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match "sg13g2_*df*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Centre a clock's registers on an aim by its root delay chain
# Every register behind the chain moves by the same delay, so one register's arrival measures a
# change. Whole buffers come out of the chain first where it is too long, then each round takes
# the single swap of a chain cell that brings the centre nearest the aim, until none helps.
proc trim_clock {clock pins aim} {
  set chain {}
  foreach inst [[block] getInsts] {
    if {[string match "${clock}_delay*" [$inst getName]]} {
      lappend chain $inst
    }
  }
  if {[llength $chain] < 2} {
    error "flow: no root delay chain of $clock"
  }
  set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]
  foreach inst $chain {
    unset_dont_touch [get_cells [$inst getName]]
  }
  lassign [spread $pins $clock] low high
  set probe [lindex $pins 0]
  set offset [expr {($low + $high) / 2.0 - [pin_arrival $probe $clock slow]}]
  set centre [expr {($low + $high) / 2.0}]
  puts [format "flow: %s, %d registers at %.3f to %.3f ns, centre %.3f ns, aim %.3f ns" \
    $clock [llength $pins] $low $high $centre $aim]

  # Take whole buffers out of the middle of the chain
  set stages [expr {min(round(($centre - $aim) / $::CLOCK_TRIM_STAGE), [llength $chain] - 2)}]
  if {$stages > 0} {
    set first [expr {([llength $chain] - $stages) / 2}]
    set names [lmap inst [lrange $chain $first [expr {$first + $stages - 1}]] {$inst getName}]
    if {[llength $names] != $stages} {
      error "flow: chain of $clock has no $stages buffers to take out"
    }
    remove_buffers {*}$names
    set chain [concat [lrange $chain 0 [expr {$first - 1}]] [lrange $chain [expr {$first + $stages}] end]]
    set centre [expr {[pin_arrival $probe $clock slow] + $offset}]
    puts [format "flow: %s, %d buffers taken out of the chain, centre %.3f ns" $clock $stages $centre]
  }

  # Swap chain cells for the last step
  for {set round 0} {$round < $::CLOCK_TRIM_ROUNDS && abs($centre - $aim) > $::CLOCK_TRIM_TOLERANCE} {incr round} {
    set best {}
    set best_error [expr {abs($centre - $aim)}]
    foreach inst $chain {
      set name [$inst getName]
      set original [[$inst getMaster] getName]
      foreach cell $::CLOCK_TRIM_CELLS {
        if {$cell eq $original} continue
        replace_cell $name $cell
        set error [expr {abs([pin_arrival $probe $clock slow] + $offset - $aim)}]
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
    set centre [expr {[pin_arrival $probe $clock slow] + $offset}]
    puts [format "flow: %s from %s to %s, centre %.3f ns" $name $original $cell $centre]
  }
  foreach inst $chain {
    set_dont_touch [get_cells [$inst getName]]
  }
  lassign [spread $pins $clock] low high
  puts [format "flow: %s registers now at %.3f to %.3f ns" $clock $low $high]
}

# Trim each clock on the routed database, the cells freed for the changes
global_route -start_incremental
remove_fillers
lassign $CLOCK_TRIM_WINDOW window_low window_high
trim_clock $CLOCK_TRIM_CLOCK $port_pins [expr {($window_low + $window_high) / 2.0 - $CLOCK_TRIM_ROUTE_GROWTH}]
foreach clock $CLOCK_TRIM_OTHERS {
  trim_clock $clock [clock_flops $clock] [expr {$CLOCK_TRIM_AIM - $CLOCK_TRIM_ROUTE_GROWTH}]
}
lassign [spread $port_pins $CLOCK_TRIM_CLOCK] low high
if {$low < $window_low || $high > $window_high} {
  puts "flow: the port registers still leave the window"
}

# Repair the paths that the move changed, and route what changed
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
lassign [spread $port_pins $CLOCK_TRIM_CLOCK] low high
puts [format "flow: after the trim, port registers at %.3f to %.3f ns" $low $high]
foreach clock $CLOCK_TRIM_OTHERS {
  lassign [spread [clock_flops $clock] $clock] low high
  puts [format "flow: after the trim, %s registers at %.3f to %.3f ns" $clock $low $high]
}
report_corner_slack $corners
