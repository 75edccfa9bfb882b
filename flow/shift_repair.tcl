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

# Trim the scan clock's chains on the routed wires, at both corners
# The shift hold stage set the chain ahead of each of the level's clock muxes on placement wires,
# and the routed tree behind the muxes came out about 1 ns later, so that the level's registers
# took clk_scan over 1 ns after the lanes' registers in flat timing. Each chain is trimmed here to
# the lanes' mean, the lane pins' routed arrival and the latency that the lane's views give, at
# the slow and the fast corner together. A chain of lightly loaded buffers slows by a larger
# factor from the fast to the slow corner than the lanes' trees do, so that a chain matched at
# the slow corner alone left the level's registers 0.39 ns ahead of the lanes' at the fast one
# (flat_timing_6). The chain's cells are swapped, one kind at a time, for the kind that brings the
# larger of the two corners' errors down most, the cells being interchangeable within a chain.
proc corner_centre {pins clock corner} {
  set times [lmap pin $pins {pin_arrival $pin $clock $corner}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The chain is kept by cell name: a cell removed and inserted again can take a removed cell's handle
proc chain_cells {prefix} {
  set chain {}
  foreach inst [[block] getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  return $chain
}

proc cell_kind {name} {
  return [[[[block] findInst $name] getMaster] getName]
}

proc chain_kinds {chain} {
  set kinds {}
  foreach name $chain {
    dict lappend kinds [cell_kind $name] $name
  }
  return [lmap {kind names} $kinds {format "%d %s" [llength $names] $kind}]
}

proc trim_scan_chain {pins prefix targets} {
  set chain [chain_cells $prefix]
  if {[llength $chain] < 2} {
    error "flow: no scan clock chain $prefix"
  }
  foreach name $chain {
    unset_dont_touch [get_cells $name]
  }
  set probe [lindex $pins 0]
  set offsets {}
  set centres {}
  foreach corner {slow fast} {
    set centre [corner_centre $pins clk_scan $corner]
    dict set centres $corner $centre
    dict set offsets $corner [expr {$centre - [pin_arrival $probe clk_scan $corner]}]
  }
  proc chain_error {probe offsets targets} {
    set worst 0.0
    set errors {}
    foreach corner {slow fast} {
      set error [expr {[pin_arrival $probe clk_scan $corner] + [dict get $offsets $corner] - [dict get $targets $corner]}]
      lappend errors $error
      set worst [expr {max($worst, abs($error))}]
    }
    return [list $worst {*}$errors]
  }
  lassign [chain_error $probe $offsets $targets] worst slow_error fast_error
  puts [format "flow: %s, %d cells (%s), registers' centre %.3f ns slow, %.3f ns fast; the lanes' mean %.3f, %.3f ns" \
    $prefix [llength $chain] [join [chain_kinds $chain] ", "] [dict get $centres slow] [dict get $centres fast] \
    [dict get $targets slow] [dict get $targets fast]]
  # A cell's swap moves the two corners by nearly the same ratio, whichever kinds it swaps; a whole
  # cell more or less moves them by another, so each round also tries one cell more at the head of
  # the chain and one cell of each kind fewer.
  proc add_head {prefix chain cell} {
    foreach name $chain {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
      if {![llength $driver] || [get_full_name [get_cells -of_objects $driver]] ni $chain} {
        set head $name
      }
    }
    lassign [[[block] findInst $head] getLocation] x y
    set added [insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -buffer_name $prefix \
      -net_name $prefix -location [list [expr {[microns $x] - 5.0}] [microns $y]]]
    return [$added getName]
  }
  proc drop_cell {name} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    set kind [cell_kind $name]
    lassign [[[block] findInst $name] getLocation] x y
    remove_buffers $name
    return [list $loads $kind [microns $x] [microns $y]]
  }
  for {set round 0} {$round < $::SCAN_TRIM_ROUNDS} {incr round} {
    set best {}
    set best_worst $worst
    set tried {}
    foreach name $chain {
      set original [cell_kind $name]
      if {$original in $tried} continue
      lappend tried $original
      foreach cell $::SCAN_TRIM_CELLS {
        if {$cell eq $original} continue
        replace_cell $name $cell
        set result [chain_error $probe $offsets $targets]
        if {[lindex $result 0] < $best_worst - 0.002} {
          set best [list swap $name $cell $original]
          set best_worst [lindex $result 0]
        }
        replace_cell $name $original
      }
    }
    # Each kind one cell fewer, the cell put back after its trial
    foreach kind [lsort -unique [lmap name $chain {cell_kind $name}]] {
      if {[llength $chain] <= 2} break
      set name [lindex [lmap other $chain {expr {[cell_kind $other] eq $kind ? $other : [continue]}}] 0]
      lassign [drop_cell $name] loads kind x y
      set result [chain_error $probe $offsets $targets]
      if {[lindex $result 0] < $best_worst - 0.002} {
        set best [list drop $kind]
        set best_worst [lindex $result 0]
      }
      set back [insert_buffer -buffer_cell $kind -load_pins $loads -buffer_name $prefix -net_name $prefix -location [list $x $y]]
      set chain [lsearch -all -inline -not -exact $chain $name]
      lappend chain [$back getName]
      # A swap found on the cell before its trial now applies to the cell put back
      if {[lindex $best 0] eq "swap" && [lindex $best 1] eq $name} {
        lset best 1 [$back getName]
      }
    }
    foreach cell $::SCAN_TRIM_HEAD_CELLS {
      set added [add_head $prefix $chain $cell]
      set result [chain_error $probe $offsets $targets]
      if {[lindex $result 0] < $best_worst - 0.002} {
        set best [list add $cell]
        set best_worst [lindex $result 0]
      }
      remove_buffers $added
    }
    if {![llength $best]} break
    switch -- [lindex $best 0] {
      swap {
        lassign $best move name cell original
        replace_cell $name $cell
        set text "$name from $original to $cell"
      }
      drop {
        set kind [lindex $best 1]
        foreach name $chain {
          if {[cell_kind $name] eq $kind} {
            drop_cell $name
            set chain [lsearch -all -inline -not -exact $chain $name]
            break
          }
        }
        set text "one $kind fewer"
      }
      add {
        lappend chain [add_head $prefix $chain [lindex $best 1]]
        set text "one [lindex $best 1] more"
      }
    }
    lassign [chain_error $probe $offsets $targets] worst slow_error fast_error
    puts [format "flow: %s, %s, error %+.3f ns slow, %+.3f ns fast" $prefix $text $slow_error $fast_error]
  }
  foreach name $chain {
    set_dont_touch [get_cells $name]
  }
  puts [format "flow: %s now %s, error %+.3f ns slow, %+.3f ns fast" $prefix [join [chain_kinds $chain] ", "] \
    $slow_error $fast_error]
}

if {[info exists CTS_SCAN_BLOCK_LATENCY]} {
  global_route -start_incremental
  remove_fillers
  set lane_pins [lmap iterm [block_pins clk_scan] {string cat [[$iterm getInst] getName] /clk_scan}]
  set targets {}
  foreach corner {slow fast} latency [list $CTS_SCAN_BLOCK_LATENCY $CTS_SCAN_BLOCK_LATENCY_FAST] {
    set arrivals [lmap pin $lane_pins {pin_arrival $pin clk_scan $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set targets $corner [expr {$mean + $latency}]
    puts [format "flow: clk_scan at the lane pins %s ns at the %s corner, mean %.3f, registers' mean %.3f ns" \
      [join [lmap time $arrivals {format %.3f $time}] ", "] $corner $mean [dict get $targets $corner]]
  }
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
    trim_scan_chain $sample clk_scan_mux${number}_delay $targets
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement $FILL_CELLS
  global_connect
  detailed_route -output_drc [file join $build shift_trim_drc.rpt] -verbose 1
  extract_corners
  report_corner_slack $corners
  foreach inst $muxes {
    set sample [sample_pins [mux_flops $inst] 400]
    puts [format "flow: after the routed trim, [$inst getName]'s registers centred at %.3f ns slow, %.3f ns fast" \
      [corner_centre $sample clk_scan slow] [corner_centre $sample clk_scan fast]]
  }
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

# Save the routed design before extraction, which drops the router's patches; the port hold stage
# takes it on
save_stage shift_repair

# Report shift-mode slack on the new extraction
extract_corners
report_corner_slack $corners
