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


# Leaf trim of a clock's trunk: the delay chain ahead of each tap is sized on the extracted wires
# so that the tap's registers meet the latest tap's. A tap that is early by more than a whole
# stage first gets another cell at the head of its chain.
proc tap_chains {clock} {
  set chains {}
  foreach inst [[block] getInsts] {
    if {[regexp "^${clock}_tap(\\d+)_delay" [$inst getName] -> index]} {
      dict lappend chains $index $inst
    }
  }
  return $chains
}

proc trim_taps {clock} {
  set chains [tap_chains $clock]
  if {![dict size $chains]} {
    error "flow: no tap chains of $clock"
  }
  set centres {}
  set samples {}
  dict for {index cells} $chains {
    # The chain's last cell drives the tap; its flops are behind any of its cells
    set pins [sample_pins [mux_flops [lindex $cells 0]] $::CLOCK_TRIM_TAP_SAMPLE]
    dict set samples $index $pins
    lassign [spread $pins $clock] low high
    dict set centres $index [expr {($low + $high) / 2.0}]
    puts [format "flow: %s tap %s, %d cells, sampled registers at %.3f to %.3f ns before the trim" \
      $clock $index [llength $cells] $low $high]
  }
  set aim [tcl::mathfunc::max {*}[dict values $centres]]
  dict for {index cells} $chains {
    set pins [dict get $samples $index]
    set prefix ${clock}_tap${index}_delay
    set added 0
    while {$aim - [dict get $centres $index] > $::CLOCK_TRIM_STAGE && $added < 4} {
      # The head of the chain: the cell whose input net is not driven by another cell of the chain
      set names [lmap cell [dict get $chains $index] {$cell getName}]
      foreach cell [dict get $chains $index] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$cell getName]/A]] -filter "direction == output"]
        if {[get_full_name [get_cells -of_objects $driver]] ni $names} {
          set head $cell
        }
      }
      lassign [$head getLocation] x y
      set input [get_nets -of_objects [get_pins [$head getName]/A]]
      unset_dont_touch $input
      unset_dont_touch [get_cells [$head getName]]
      set cell [insert_buffer -buffer_cell $::CTS_TRUNK_PAD_CELL -load_pins [get_pins [$head getName]/A] \
        -buffer_name $prefix -net_name $prefix -location [list [expr {[microns $x] - 6.0}] [microns $y]]]
      set_dont_touch $input
      dict lappend chains $index $cell
      lassign [spread $pins $clock] low high
      dict set centres $index [expr {($low + $high) / 2.0}]
      incr added
      puts [format "flow: %s tap %s, a cell added, centre %.3f ns" $clock $index [dict get $centres $index]]
    }
    trim_clock $clock $pins $aim $prefix
  }
}

# Trim each clock on the routed database, the cells freed for the changes
global_route -start_incremental
remove_fillers
if {[info exists CTS_TRUNK_CLOCKS]} {
  foreach clock $CTS_TRUNK_CLOCKS {
    trim_taps $clock
  }
}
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

# Put a buffer back on each input that meets logic, ahead of hold repair
# Placement's wire-length repair took the place of some inputs' port buffers, and a setup repair
# on the routed wires took those out, so that five fabric inputs met logic directly
# (signoff_top_3). Setup repair runs before this and no stage after it removes a buffer. A delay
# cell that hold repair put at a port is a buffer too; the clocks, and the test controls that
# each mode holds constant, are left as they are.
set bare {}
foreach bterm [bare_inputs {sg13g2_buf_* sg13g2_dlygate*}] {
  if {![string match clk_* [$bterm getName]] && [$bterm getName] ni {scan_en test_mode}} {
    lappend bare $bterm
  }
}
buffer_inputs $bare
puts "flow: [llength $bare] inputs given a port buffer again"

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
foreach clock [concat $CLOCK_TRIM_CLOCK $CLOCK_TRIM_OTHERS] {
  lassign [spread [clock_flops $clock] $clock] low high
  puts [format "flow: after the trim, %s registers at %.3f to %.3f ns" $clock $low $high]
}
report_corner_slack $corners
