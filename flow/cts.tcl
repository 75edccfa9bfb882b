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

# The level's own clock mux of a clock: its functional input traces back to the clock's port
proc clock_mux {clock} {
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    if {[root_port [$inst findITerm A0]] eq $clock && [root_port [$inst findITerm A1]] eq "clk_scan"} {
      return $inst
    }
  }
  error "flow: no clock mux of $clock"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "flow: [$inst getName] has no output"
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_x {iterm} {
  return [microns [lindex [[$iterm getInst] getLocation] 0]]
}

proc iterm_y {iterm} {
  return [microns [lindex [[$iterm getInst] getLocation] 1]]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Own trunk of a clock behind its mux, along the band that holds its registers
# A root buffer beside the mux drives a one-dimensional H-tree: each level splits its span in two
# and drives the two halves from buffers at their centres, so that every tap is as far from the
# root as every other, on the same cells. The sinks go to the tap of their part of the span; sinks
# far below the band get a tap of their own on the root. The tree builder then builds a tree below
# each tap, and the taps' arrivals are evened out by delay chains ahead of them.
proc build_trunk {clock} {
  set mux [clock_mux $clock]
  set net [output_net $mux]
  set sinks [load_pins $net]
  set xs [lsort -real [lmap iterm $sinks {iterm_x $iterm}]]
  set ys [lsort -real [lmap iterm $sinks {iterm_y $iterm}]]
  set y_mid [lindex $ys [expr {[llength $ys] / 2}]]
  set band {}
  set below {}
  foreach iterm $sinks {
    if {[iterm_y $iterm] < $y_mid - $::CTS_TRUNK_BAND_REACH} {
      lappend below $iterm
    } else {
      lappend band $iterm
    }
  }
  set band_xs [lsort -real [lmap iterm $band {iterm_x $iterm}]]
  set x_low [lindex $band_xs 0]
  set x_high [expr {[lindex $band_xs end] + 10.0}]
  set cell $::CTS_TRUNK_CELL
  puts [format "flow: %s trunk over x %.0f to %.0f um at y %.0f um, %d sinks in the band, %d below it" \
    $clock $x_low $x_high $y_mid [llength $band] [llength $below]]

  lassign [$mux getLocation] mux_x mux_y
  set root [insert_buffer -buffer_cell $cell -load_pins [sta_pins $sinks] -buffer_name ${clock}_trunk_root \
    -net_name ${clock}_trunk_root -location [list [microns $mux_x] [expr {[microns $mux_y] + 6.0}]]]
  set ::trunk_cells($clock) [list $root]
  set ::trunk_nets($clock) [list [output_net $root]]
  set ::trunk_taps($clock) {}

  # Split a span of the band over the levels left, the span's sinks on one net
  proc split_span {clock sinks x_low x_high y levels name} {
    if {$levels == 0} {
      return
    }
    set x_mid [expr {($x_low + $x_high) / 2.0}]
    set halves [list [list $x_low $x_mid] [list $x_mid $x_high]]
    foreach half $halves side {w e} {
      lassign $half low high
      set part {}
      foreach iterm $sinks {
        set x [iterm_x $iterm]
        if {$x >= $low && ($x < $high || ($side eq "e" && $x <= $high))} {
          lappend part $iterm
        }
      }
      if {![llength $part]} continue
      set buffer [insert_buffer -buffer_cell $::CTS_TRUNK_CELL -load_pins [sta_pins $part] \
        -buffer_name ${name}$side -net_name ${name}$side -location [list [expr {($low + $high) / 2.0}] $y]]
      lappend ::trunk_cells($clock) $buffer
      lappend ::trunk_nets($clock) [output_net $buffer]
      if {$levels == 1} {
        lappend ::trunk_taps($clock) $buffer
      }
      split_span $clock $part $low $high $y [expr {$levels - 1}] ${name}$side
    }
  }
  split_span $clock $band $x_low $x_high $y_mid $::CTS_TRUNK_LEVELS ${clock}_trunk_

  # Sinks below the band hang on a tap of their own, at their centre
  if {[llength $below]} {
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $below {iterm_x $iterm}]] / [llength $below]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $below {iterm_y $iterm}]] / [llength $below]}]
    set buffer [insert_buffer -buffer_cell $::CTS_TRUNK_CELL -load_pins [sta_pins $below] \
      -buffer_name ${clock}_trunk_s -net_name ${clock}_trunk_s -location [list $x [expr {$y + 4.0}]]]
    lappend ::trunk_cells($clock) $buffer
    lappend ::trunk_nets($clock) [output_net $buffer]
    lappend ::trunk_taps($clock) $buffer
  }

  # The trunk's nets above the taps run on the upper layers with wider, spaced wires, so that
  # their routed delay is the delay that the tree is built on
  set upper [lrange $::trunk_nets($clock) 0 end]
  foreach tap $::trunk_taps($clock) {
    set tap_net [output_net $tap]
    set upper [lsearch -all -inline -not -exact $upper $tap_net]
  }
  foreach net $upper {
    assign_ndr -ndr $::CTS_TRUNK_NDR -net [$net getName]
  }
  set_net_routing -layers $::CTS_TRUNK_LAYERS [lmap net $upper {get_nets [$net getName]}]
  foreach buffer $::trunk_cells($clock) {
    set_dont_touch [get_cells [$buffer getName]]
  }
  set ::trunk_upper($clock) $upper
  puts [format "flow: %s trunk of %d cells, %d taps, %d nets ruled" $clock \
    [llength $::trunk_cells($clock)] [llength $::trunk_taps($clock)] [llength $upper]]
}

if {[info exists CTS_TRUNK_CLOCKS]} {
  create_ndr -name $CTS_TRUNK_NDR -width $CTS_TRUNK_NDR_WIDTH -spacing $CTS_TRUNK_NDR_SPACING
  # Trees on the clocks' ports, on the other clocks' muxes and on the trunks' taps
  set clk_nets {}
  foreach clock [all_clocks] {
    set port [get_ports -quiet [get_full_name $clock]]
    if {[llength $port]} {
      lappend clk_nets [get_full_name [get_nets -of_objects $port]]
    }
  }
  foreach clock $CTS_ROOT_DELAY_CLOCKS {
    if {$clock ni $CTS_TRUNK_CLOCKS} {
      lappend clk_nets [[output_net [clock_mux $clock]] getName]
    }
  }
  foreach clock $CTS_TRUNK_CLOCKS {
    build_trunk $clock
    foreach tap $::trunk_taps($clock) {
      lappend clk_nets [[output_net $tap] getName]
    }
  }
  clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_TRUNK_MAX_SKEW -apply_ndr none \
    -no_gate_clones -clk_nets $clk_nets {*}$cts_options
} else {
  clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -apply_ndr none \
    -no_gate_clones {*}$cts_options
}
set ::clock_tree_built 1
estimate_parasitics -placement

# The tree builder leaves the driver of a net that it was given as it stands, and a tap may then
# drive more tree cells than Liberty's fanout limit: such a tap's loads are split by place into
# groups, each behind a cell of its own, and the taps are evened out below.
proc split_wide_taps {clock} {
  foreach tap $::trunk_taps($clock) {
    set loads [load_pins [output_net $tap]]
    if {[llength $loads] <= $::CTS_CLUSTER_SIZE} continue
    set loads [lsort -real -command {apply {{a b} {expr {[iterm_x $a] < [iterm_x $b] ? -1 : 1}}}} $loads]
    set groups [expr {int(ceil([llength $loads] / double($::CTS_CLUSTER_SIZE)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    unset_dont_touch [get_cells [$tap getName]]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $part {iterm_x $iterm}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $part {iterm_y $iterm}]] / [llength $part]}]
      set cell [insert_buffer -buffer_cell $::CTS_TRUNK_CELL -load_pins [sta_pins $part] \
        -buffer_name [$tap getName]_split -net_name [$tap getName]_split -location [list $x $y]]
      set_dont_touch [get_cells [$cell getName]]
    }
    set_dont_touch [get_cells [$tap getName]]
    puts [format "flow: %s tap %s drove %d tree cells, split into %d groups" $clock [$tap getName] \
      [llength $loads] $groups]
  }
}
if {[info exists CTS_TRUNK_CLOCKS]} {
  foreach clock $CTS_TRUNK_CLOCKS {
    split_wide_taps $clock
  }
  estimate_parasitics -placement
}

# Even out the taps of a trunk: each tap gets a chain of delay cells ahead of it, two at least, so
# that the clock trim can later swap their cells on the routed wires. The chain of the latest tap
# takes the fastest cells; the others take slower and more cells until their registers' mean
# arrival meets the latest tap's.
proc tap_flops {tap} {
  return [sample_pins [mux_flops $tap] $::CTS_TRUNK_SAMPLE]
}

proc pad_taps {clock} {
  set index 0
  foreach tap $::trunk_taps($clock) {
    set name [$tap getName]
    set ::tap_index($name) $index
    set ::tap_chain($name) {}
    puts [format "flow: %s tap %s (%d), register mean %.3f ns before padding" $clock $name $index \
      [mean_arrival [tap_flops $tap] $clock]]
    incr index
  }

  # Add a cell ahead of a tap's chain, west of the last
  proc add_tap_cell {clock tap master} {
    set name [$tap getName]
    set head [expr {[llength $::tap_chain($name)] ? [lindex $::tap_chain($name) 0] : $tap}]
    lassign [$tap getLocation] x y
    set prefix ${clock}_tap$::tap_index($name)_delay
    unset_dont_touch [get_cells [$head getName]]
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins [$head getName]/A] \
      -buffer_name $prefix -net_name $prefix \
      -location [list [expr {[microns $x] - 6.0 * ([llength $::tap_chain($name)] + 1)}] [microns $y]]]
    if {$head eq $tap} {
      set_dont_touch [get_cells [$head getName]]
    }
    set ::tap_chain($name) [linsert $::tap_chain($name) 0 $cell]
    return $cell
  }

  # Two fast cells ahead of each tap first
  foreach tap $::trunk_taps($clock) {
    add_tap_cell $clock $tap $::CTS_TRUNK_CELL
    add_tap_cell $clock $tap $::CTS_TRUNK_CELL
  }
  estimate_parasitics -placement
  set means {}
  foreach tap $::trunk_taps($clock) {
    dict set means [$tap getName] [mean_arrival [tap_flops $tap] $clock]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach tap $::trunk_taps($clock) {
    set name [$tap getName]
    set mean [dict get $means $name]
    set pins [tap_flops $tap]
    # Whole slower cells first, then the chain's cells sized for the rest
    set added 0
    while {$target - $mean > $::CTS_TRUNK_STEP && $added < 8} {
      set cell [add_tap_cell $clock $tap $::CTS_TRUNK_PAD_CELL]
      estimate_parasitics -placement
      set later [mean_arrival $pins $clock]
      if {$later > $target + $::CTS_TRUNK_STEP / 2} {
        remove_buffers [$cell getName]
        set ::tap_chain($name) [lrange $::tap_chain($name) 1 end]
        estimate_parasitics -placement
        break
      }
      set mean $later
      incr added
    }
    for {set round 0} {$round < 4 && abs($target - $mean) > 0.01} {incr round} {
      set best {}
      set best_error [expr {abs($target - $mean)}]
      foreach cell $::tap_chain($name) {
        set original [[$cell getMaster] getName]
        foreach master $::CLOCK_TRIM_CELLS {
          if {$master eq $original} continue
          replace_cell [$cell getName] $master
          set error [expr {abs($target - [mean_arrival $pins $clock])}]
          if {$error < $best_error - 0.002} {
            set best [list [$cell getName] $master]
            set best_error $error
          }
          replace_cell [$cell getName] $original
        }
      }
      if {![llength $best]} break
      replace_cell {*}$best
      set mean [mean_arrival $pins $clock]
    }
    foreach cell $::tap_chain($name) {
      set_dont_touch [get_cells [$cell getName]]
    }
    puts [format "flow: %s tap %s, %d delay cells, register mean %.3f ns, target %.3f ns" $clock $name \
      [llength $::tap_chain($name)] $mean $target]
  }
}

if {[info exists CTS_TRUNK_CLOCKS]} {
  foreach clock $CTS_TRUNK_CLOCKS {
    pad_taps $clock
    foreach net $::trunk_upper($clock) {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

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
