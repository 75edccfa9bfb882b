# Clock tree
source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
open_stage place_detail $corners
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Buffer the ports, so that no port meets logic directly
# buffer_ports leaves out inputs under case analysis and clocks: those that still meet logic get a
# buffer of their own beside the pin, the clock inputs once their trees are built.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER_CELL
set bare {}
foreach bterm [bare_inputs] {
  if {![string match clk_* [$bterm getName]]} {
    lappend bare $bterm
  }
}
buffer_inputs $bare
puts "flow: [llength $bare] inputs under case analysis buffered by hand"

# Build the trees
# Liberty's fanout limit of 8 binds the clock nets too, so clusters hold 8 sinks at most. The
# clock muxes and gates are not copied, so each domain keeps the one root that its wrapper makes.
# Where partitions hang on a clock, the tree balances their pins against the level's own clock
# muxes and ignores the latency inside their models: the partitions' targets already allow for
# the arrival at their pins, and the level's own flops get their delay after the split.
set cts_options {}
if {[info exists CTS_BLOCK_PIN_ARRIVAL]} {
  lappend cts_options -no_insertion_delay
}
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -apply_ndr none \
  -no_gate_clones {*}$cts_options
set ::clock_tree_built 1
estimate_parasitics -placement

# Latest arrival at the clock pins of a clock's sinks, rising edge, at a corner
proc latest_arrival {clock corner} {
  with_output_to_variable text {report_clock_latency -clock $clock -scenes $corner -digits 4}
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "flow: no latency of $clock at $corner"
  }
  return $late
}

proc report_tree {clock} {
  foreach corner $::corners {
    puts [format "flow: %s at %s, register mean %.3f ns, latest sink %.3f ns" \
      $clock $corner [mean_clock_arrival $clock $corner] [latest_arrival $clock $corner]]
  }
}

foreach clock $CTS_REPORT_CLOCKS {
  report_tree $clock
}

# Delay the partitions' pins that the tree reaches early up to the arrival their targets allow for
# The tree's own way to the pins moves with each placement of the top, while the partitions are
# built for one fixed arrival, so a pin that comes early gets buffers in front of it while the next
# one brings it nearer the arrival, judged by the step of the one before.
proc pad_block_pins {clock} {
  set target [expr {$::CTS_BLOCK_PIN_ARRIVAL - $::CTS_BLOCK_PIN_GROWTH}]
  foreach iterm [block_pins $clock] {
    set pin [[$iterm getInst] getName]/$clock
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[microns [[[$iterm getInst] getBBox] yMax]] + 10.0}]
    set stages 0
    set arrival [pin_arrival $pin $clock slow]
    puts [format "flow: %s reaches %s at %.3f ns before padding" $clock $pin $arrival]
    set step 0.1
    while {$target - $arrival > $step / 2 && $stages < 10} {
      set buffer [insert_buffer -buffer_cell $::CTS_ROOT_DELAY_CELL -load_pins [get_pins $pin] \
        -buffer_name ${clock}_pin_delay -net_name ${clock}_pin_delay -location [list [expr {$x + 5.0 * $stages}] $y]]
      estimate_parasitics -placement
      incr stages

      # Try other sizes for a last stage that overshoots
      set later [pin_arrival $pin $clock slow]
      set step [expr {max($later - $arrival, 0.02)}]
      if {$later > $target} {
        set best $::CTS_ROOT_DELAY_CELL
        set best_error [expr {abs($later - $target)}]
        foreach cell $::CTS_BLOCK_PIN_TRIM_CELLS {
          replace_cell [$buffer getName] $cell
          set error [expr {abs([pin_arrival $pin $clock slow] - $target)}]
          if {$error < $best_error} {
            set best $cell
            set best_error $error
          }
        }
        replace_cell [$buffer getName] $best
        set later [pin_arrival $pin $clock slow]
      }
      set_dont_touch [get_cells [$buffer getName]]
      set arrival $later
    }
    if {$stages} {
      puts [format "flow: %s at %s delayed by %d buffers to %.3f ns" $clock $pin $stages $arrival]
    }
  }
}

# Check that a clock reaches the partitions' pins of its name at the arrival their targets allow for
proc check_block_pins {clock} {
  set arrivals {}
  foreach iterm [block_pins $clock] {
    set pin [[$iterm getInst] getName]/$clock
    set arrival [pin_arrival $pin $clock slow]
    puts [format "flow: %s at %s %.3f ns at slow" $clock $pin $arrival]
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    return
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set target [expr {$::CTS_BLOCK_PIN_ARRIVAL - $::CTS_BLOCK_PIN_GROWTH}]
  puts [format "flow: %s at the partition pins from %.3f to %.3f ns, allowed %.3f +- %.3f before routing" \
    $clock $earliest $latest $target $::CTS_BLOCK_PIN_TOLERANCE]
  if {$earliest < $target - $::CTS_BLOCK_PIN_TOLERANCE || $latest > $target + $::CTS_BLOCK_PIN_TOLERANCE} {
    error "flow: $clock reaches the partition pins outside the arrival that their targets allow for"
  }
}

if {[info exists CTS_BLOCK_PIN_ARRIVAL]} {
  foreach clock $CTS_ROOT_DELAY_CLOCKS {
    pad_block_pins $clock
    check_block_pins $clock
  }
}

# Buffer the clock inputs that still meet their muxes
set port_buffers {}
foreach bterm [bare_inputs] {
  if {[string match clk_* [$bterm getName]] && [$bterm getName] ni $CTS_ROOT_DELAY_CLOCKS} {
    lappend port_buffers {*}[buffer_inputs [list $bterm]]
  }
}
foreach buffer $port_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
puts "flow: [llength $port_buffers] clock inputs buffered"

# Delay the roots of the clocks that the port budgets tie to the fabric's tree
# A chain goes ahead of the level's own clock mux, so every sink behind the mux moves by the same
# delay. It starts at the pin, or where partitions share the clock, at the mux input, after the
# split to the partitions' pins. The chain's length brings the mean register arrival nearest to
# the target at the slow corner, while the latest sink, derates taken out, stays under the limit
# less a reserve for routing.
proc clock_mux_inputs {clock} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set functional [$inst findITerm A0]
    if {[root_port $functional] eq $clock && [root_port [$inst findITerm A1]] eq "clk_scan"} {
      lappend found $functional
    }
  }
  return $found
}

proc add_root_delay {clock count} {
  set core [[block] getCoreArea]
  set muxes {}
  if {[info exists ::CTS_BLOCK_PIN_ARRIVAL]} {
    set muxes [clock_mux_inputs $clock]
  }
  if {[llength $muxes]} {
    lassign [[[lindex $muxes 0] getInst] getLocation] pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [expr {[microns $pin_y] + 20.0}]
  } else {
    set pin [lindex [[[block] findBTerm $clock] getBPins] 0]
    set pin_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
    set pin_y [microns [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]]
  }
  set pin_x [expr {min(max($pin_x, [microns [$core xMin]] + 25.0), [microns [$core xMax]] - 25.0)}]
  set pin_y [expr {min(max($pin_y, [microns [$core yMin]] + 40.0), [microns [$core yMax]] - 15.0)}]
  for {set index 0} {$index < $count} {incr index} {
    set step [llength $::chain]
    if {$step == 0 && [llength $muxes]} {
      set loads [lmap iterm $muxes {get_pins [[$iterm getInst] getName]/A0}]
    } elseif {$step == 0} {
      set loads {}
      foreach iterm [[[[block] findBTerm $clock] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    } else {
      set loads [get_pins [[lindex $::chain end] getName]/A]
    }
    set x [expr {$pin_x - 20.0 + 5.0 * ($step % 8)}]
    set y [expr {$pin_y - 8.0 - 4.0 * ($step / 8)}]
    lappend ::chain [insert_buffer -buffer_cell $::CTS_ROOT_DELAY_CELL -load_pins $loads \
      -buffer_name ${clock}_delay -net_name ${clock}_delay -location [list $x $y]]
  }
}

proc delay_root {clock} {
  set ::chain {}
  set growth [expr {[info exists ::CTS_ROUTE_GROWTH] ? [dict get $::CTS_ROUTE_GROWTH $clock] : 0.0}]
  set target [expr {$::CTS_TARGET_INSERTION - $growth}]
  set limit [expr {$::CTS_MAX_INSERTION - $::CTS_ROUTE_RESERVE}]

  set mean_before [mean_clock_arrival $clock slow]
  set latest_before [latest_arrival $clock slow]
  if {$mean_before > $target - 0.05} {
    puts [format "flow: %s needs no root delay, register mean %.3f ns" $clock $mean_before]
    return
  }
  add_root_delay $clock 1
  set mean_first [mean_clock_arrival $clock slow]
  set step_mean [expr {$mean_first - $mean_before}]
  set derate [expr {([latest_arrival $clock slow] - $latest_before) / $step_mean}]
  set count [expr {round(($target - $mean_before) / $step_mean)}]
  set most [expr {int(($limit * $derate - $latest_before) / ($step_mean * $derate))}]
  set count [expr {max(1, min($count, $most))}]
  add_root_delay $clock [expr {$count - 1}]

  # Trim by whole stages: the first stage, into the mux, is slower than the rest
  if {$count > 1} {
    set mean_now [mean_clock_arrival $clock slow]
    set step_mean [expr {($mean_now - $mean_first) / ($count - 1)}]
    set extra [expr {round(($target - $mean_now) / $step_mean)}]
    set most [expr {int(($limit * $derate - [latest_arrival $clock slow]) / ($step_mean * $derate))}]
    add_root_delay $clock [expr {max(0, min($extra, $most))}]
  }
  puts [format "flow: %s root chain of %d %s, %.3f ns each" $clock [llength $::chain] $::CTS_ROOT_DELAY_CELL $step_mean]
  set latest [expr {[latest_arrival $clock slow] / $derate}]
  if {$latest > $::CTS_MAX_INSERTION} {
    error [format "flow: %s reaches a sink at %.3f ns behind its root delay" $clock $latest]
  }

  foreach buffer $::chain {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
  }
}

foreach clock $CTS_ROOT_DELAY_CLOCKS {
  delay_root $clock
}

# Time the built tree: port budgets now count from the mean register arrival
read_sdc [file join $root constraints $level.func.sdc]
estimate_parasitics -placement
foreach clock $CTS_REPORT_CLOCKS {
  report_tree $clock
}
report_corner_slack $corners

# Repair slew, load and fanout, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $REPAIR_SETUP_MARGIN
repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN
detailed_placement

# Report the repaired tree and slack
estimate_parasitics -placement
foreach clock $CTS_REPORT_CLOCKS {
  report_tree $clock
}
if {[info exists CTS_BLOCK_PIN_ARRIVAL]} {
  foreach clock $CTS_ROOT_DELAY_CLOCKS {
    check_block_pins $clock
  }
}
report_clock_skew -digits 3
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Check that scan_en reaches its loads through a buffer tree
set scan_loads 0
set scan_widest 0
set scan_nets [list [[[block] findBTerm scan_en] getNet]]
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend scan_nets [$output getNet]
        }
      }
    } else {
      incr scan_loads
    }
  }
  set scan_widest [expr {max($scan_widest, $sinks)}]
}
puts "flow: scan_en reaches $scan_loads loads, widest fanout $scan_widest"

# Repair hold on the scan paths, which the functional constraints leave untimed
# The shift constraints are read over the functional ones, so the scan clock's case value goes first.
unset_case_analysis [get_ports clk_scan]
read_sdc [file join $root constraints $level.shift.sdc]
estimate_parasitics -placement
report_corner_slack $corners
repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN
report_corner_slack $corners

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage cts
