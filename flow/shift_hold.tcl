# Hold repair of the scan paths on the partitions' shift-mode models
# The clock tree stage repairs shift hold on the functional models, in which no scan pin of a
# partition is timed, so the paths from the top's scan ports into the lanes are repaired here.
set ::env(FLOW_MODE) [expr {[info exists ::env(SHIFT_HOLD_FUNC)] ? "func" : "shift"}]
source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow port_budget.tcl]

set ::clock_tree_built 1

# The functional session: each shift output's functional setup slack at the slow corner, as flat
# timing reads it, for the bound on its hold buffers below
if {$mode eq "func"} {
  define_corners slow
  read_views
  read_db [file join $build cts.odb]
  read_constraints [file join $root constraints $level.func.sdc]
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
  set mean [design_core_arrival slow]
  set channel [open $::env(SHIFT_HOLD_FUNC) w]
  foreach port [get_ports -filter "direction == output" $SHIFT_OUTPUT_PORTS] {
    puts $channel [list [get_full_name $port] [functional_output_slack [get_full_name $port] $mean]]
  }
  close $channel
  exit 0
}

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

# Balance the scan clock across the level and its partitions
# The buffered net reaches the lane pins over 1.2 ns apart, and the level's own muxes about as
# early as the nearest pin, while each lane's registers lie CTS_SCAN_BLOCK_LATENCY behind its pin.
# Ports timed against the mean of all registers then miss hold by the difference. Early pins get
# buffers up to the latest one, and a chain ahead of the level's own muxes brings its registers
# to the mean of the lanes' registers.
if {[info exists CTS_SCAN_BLOCK_LATENCY]} {
  set pins [lmap iterm [block_pins clk_scan] {string cat [[$iterm getInst] getName] /clk_scan}]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin clk_scan slow}]]
  foreach pin $pins {
    set iterm [[block] findITerm $pin]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[microns [[[$iterm getInst] getBBox] yMax]] + 14.0}]
    set arrival [pin_arrival $pin clk_scan slow]
    set step 0.1
    set stages 0
    while {$latest - $arrival > $step / 2 && $stages < 20} {
      set buffer [insert_buffer -buffer_cell $CTS_ROOT_DELAY_CELL -load_pins [get_pins $pin] \
        -buffer_name clk_scan_pin_delay -net_name clk_scan_pin_delay -location [list [expr {$x + 5.0 * $stages}] $y]]
      set_dont_touch [get_cells [$buffer getName]]
      estimate_parasitics -placement
      set later [pin_arrival $pin clk_scan slow]
      set step [expr {max($later - $arrival, 0.02)}]
      set arrival $later
      incr stages
    }
    puts [format "flow: clk_scan at %s %.3f ns after %d buffers" $pin $arrival $stages]
  }

  # A chain ahead of the scan input of each of the level's own clock muxes
  # One chain ahead of all the muxes brought the clk_core registers to the lanes' mean and left
  # the clk_cfg registers, whose tree is shallower, 1 ns early (signoff_top_3), so each mux gets a
  # chain of its own, measured on the registers behind it.
  set muxes {}
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [root_port [$inst findITerm A1]] eq "clk_scan"} {
      lappend muxes $inst
    }
  }
  if {![llength $muxes]} {
    error "flow: no clock mux takes clk_scan"
  }
  set arrivals [lmap pin $pins {pin_arrival $pin clk_scan slow}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $CTS_SCAN_BLOCK_LATENCY}]
  set number 0
  foreach mux $muxes {
    set sample [sample_pins [mux_flops $mux] 400]
    if {![llength $sample]} {
      puts "flow: clock mux [$mux getName] clocks no register"
      continue
    }
    set loads [get_pins [$mux getName]/A1]
    lassign [$mux getLocation] x y
    set x [microns $x]
    set y [expr {[microns $y] + 20.0}]
    set mean [mean_arrival $sample clk_scan]
    set step 0.1
    set chain {}
    while {$target - $mean > $step / 2 && [llength $chain] < 40} {
      set index [llength $chain]
      set buffer [insert_buffer -buffer_cell $CTS_ROOT_DELAY_CELL -load_pins $loads \
        -buffer_name clk_scan_mux${number}_delay -net_name clk_scan_mux${number}_delay \
        -location [list [expr {$x - 20.0 + 5.0 * ($index % 8)}] [expr {$y + 4.0 * ($index / 8)}]]]
      lappend chain $buffer
      set loads [get_pins [$buffer getName]/A]
      estimate_parasitics -placement
      set later [mean_arrival $sample clk_scan]
      set step [expr {max($later - $mean, 0.02)}]
      set mean $later
    }
    foreach buffer $chain {
      set_dont_touch [get_cells [$buffer getName]]
    }
    puts [format "flow: clk_scan through %s, register mean %.3f ns after a chain of %d, lanes' mean %.3f ns" \
      [$mux getName] $mean [llength $chain] $target]
    incr number
  }

  # Take the outputs' hold against the lanes' registers' mean clk_scan arrival at the fast corner
  # The output delay names no reference pin, so the arrival is the whole requirement, with no
  # reconvergence credit, and it gives back the repair's margin above PORT_HOLD_PLACED_MARGIN. The fast corner binds: at the slow corner the outputs keep 0.2 ns or
  # more against the lanes' registers, which the port hold stage checks on the routed top.
  set arrivals [lmap pin $pins {pin_arrival $pin clk_scan fast}]
  set lanes [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $CTS_SCAN_BLOCK_LATENCY_FAST}]
  set outputs [get_ports -filter "direction == output" $SHIFT_OUTPUT_PORTS]
  set_output_delay -clock clk_scan -min [expr {-$SHIFT_LATE_DERATE * $lanes + $REPAIR_HOLD_MARGIN - $PORT_HOLD_PLACED_MARGIN}] $outputs
  puts [format "flow: %d outputs held against the lanes' registers, %.3f ns at the fast corner" [llength $outputs] $lanes]

  # Bound each output's shift setup at the slow corner to its functional setup less the guard at placement
  # Hold buffers on an output add the same delay to its functional path, which this session
  # does not time; with no bound they took m_axis_tdata[92] to +0.064 ns in flat timing.
  set func [file join $build shift_hold_func.txt]
  file delete -force $func
  exec env FLOW_LEVEL=$level FLOW_BUILD=$build SHIFT_HOLD_FUNC=$func [info nameofexecutable] -exit -no_init \
    -threads $ROUTE_THREADS -log [file join $build shift_hold_func.log] [info script] > /dev/null 2>@1
  set channel [open $func]
  set scan_clock [at_mean_arrival clk_scan]
  set bounded 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line port slack
    set path [port_path $port max slow]
    if {$slack eq "" || ![dict size $path]} continue
    set allowance [expr {$slack - $PORT_HOLD_PLACED_GUARD}]
    set_output_delay {*}$scan_clock -max [expr {[dict get $path external] + [dict get $path slack] - $allowance}] [get_ports $port]
    incr bounded
  }
  close $channel
  puts "flow: shift setup of $bounded outputs bounded to their functional setup less $PORT_HOLD_PLACED_GUARD ns"
}

# Repair hold at both corners and legalize
repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack $corners

save_stage shift_hold
