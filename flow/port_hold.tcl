# Shift hold and functional setup at the top's outputs
set session [expr {[info exists ::env(PORT_HOLD_SESSION)] ? $::env(PORT_HOLD_SESSION) : "pad"}]
set ::env(FLOW_MODE) [expr {$session eq "func" ? "func" : "shift"}]
set ::env(FLOW_CORNER) [expr {$session eq "pad" ? "fast" : "slow"}]
source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow port_budget.tcl]
set ::clock_tree_built 1

if {![info exists LANE_MODEL]} {
  error "flow: the port hold stage is for a level with partitions"
}

proc output_ports {} {
  return [lsort [lmap port [get_ports -filter "direction == output" $::SHIFT_OUTPUT_PORTS] {get_full_name $port}]]
}

# Worst slack of the paths to a port
proc port_slack {port side} {
  with_output_to_variable text {report_checks -to [get_ports $port] -path_delay $side -format slack_only -digits 4}
  set slacks [lmap slack [regexp -all -inline -line {\s-?\d+\.\d+$} $text] {string trim $slack}]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Open the design at one corner, as sign-off times it: the cells of that corner, the given
# parasitics, and the constraints read on them, so that their reference register is sign-off's
proc open_corner {odb spef constraints} {
  define_corners $::corner
  read_views
  read_db $odb
  if {$spef ne ""} {
    read_spef $spef
  }
  read_constraints $constraints
  if {$spef ne ""} {
    read_spef $spef
  }
}

# Take the outputs' shift hold against the lanes' registers' mean clk_scan arrival at this corner:
# the lane pins' routed arrival and the latency that the lane's views give, as the shift repair
# stage aims its chains. The output delay names no reference pin, so the arrival is the whole
# requirement, with no reconvergence credit.
proc hold_against_lanes {} {
  set latency [expr {$::corner eq "slow" ? $::CTS_SCAN_BLOCK_LATENCY : $::CTS_SCAN_BLOCK_LATENCY_FAST}]
  set lane_pins [lmap iterm [block_pins clk_scan] {string cat [[$iterm getInst] getName] /clk_scan}]
  set arrivals [lmap pin $lane_pins {pin_arrival $pin clk_scan $::corner}]
  set lanes [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $latency}]
  set_output_delay -clock clk_scan -min [expr {-$::SHIFT_LATE_DERATE * $lanes}] [get_ports -filter "direction == output" $::SHIFT_OUTPUT_PORTS]
  puts [format "flow: clk_scan reaches the lanes' registers %.3f ns on average at the %s corner" $lanes $::corner]
}

# Cells of the worst path to or from a port that have a stronger kind, with that kind
proc path_upsizes {port} {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {report_checks $side [get_ports $port] -path_delay max -digits 4}
  set changes {}
  foreach {line name kind} [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+)/\S+ \((\S+)\)$} $text] {
    if {[dict exists $::PORT_SETUP_SIZES $kind]} {
      dict set changes $name [dict get $::PORT_SETUP_SIZES $kind]
    }
  }
  return $changes
}

# Functional setup slack of an input at the slow corner
# The input budgets take the same reference in flat timing as here, so the timer's slack stands.
proc input_slack {port} {
  set slack [get_property [get_ports $port] slack_max]
  return [expr {$slack eq "INF" ? "" : $slack}]
}

# The functional session: each output's setup slack at the slow corner, as flat timing reads it,
# and each fabric input's, and for each port short of its guard the cells of its path to size up
# The stronger cells are tried on the same wires, and kept only where they bring the port to its
# guard.
if {$session eq "func"} {
  open_corner $::env(PORT_HOLD_ODB) $::env(PORT_HOLD_SPEF) [file join $root constraints $level.func.sdc]
  set mean [design_core_arrival $corner]
  set channel [open $::env(PORT_HOLD_OUT) w]
  set resized [open $::env(PORT_HOLD_OUT).resize w]
  set inputs [lsort [lmap port [get_ports -filter "direction == input" $PORT_SETUP_INPUTS] {get_full_name $port}]]
  foreach port [concat [output_ports] $inputs] {
    if {$port in $inputs} {
      set slack [input_slack $port]
      set guard $PORT_INPUT_SETUP_GUARD
    } else {
      set slack [functional_output_slack $port $mean]
      set guard $PORT_HOLD_SETUP_GUARD
    }
    puts $channel [list $port $slack $guard]
    if {$slack eq "" || $slack >= $guard} continue
    set changes [path_upsizes $port]
    set kept {}
    dict for {name kind} $changes {
      set inst [[block] findInst $name]
      dict set kept $name [[$inst getMaster] getName]
      replace_cell $name $kind
    }
    set after [expr {$port in $inputs ? [input_slack $port] : [functional_output_slack $port $mean]}]
    if {$after < $guard} {
      dict for {name kind} $kept {
        replace_cell $name $kind
      }
      puts $resized [list $port $slack $after {}]
    } else {
      puts $resized [list $port $slack $after $changes]
    }
  }
  close $resized
  close $channel
  exit 0
}

# The slow shift session: each output's hold against the lanes' registers and its setup slack
if {$session eq "slow"} {
  open_corner $::env(PORT_HOLD_ODB) $::env(PORT_HOLD_SPEF) [file join $root constraints $level.shift.sdc]
  hold_against_lanes
  set channel [open $::env(PORT_HOLD_OUT) w]
  foreach port [output_ports] {
    puts $channel [list $port [port_slack $port min] [port_slack $port max]]
  }
  close $channel
  exit 0
}

# Run a session of its own, and read its table of one line a port
proc run_session {name odb spef} {
  set out [file join $::build port_hold_$name.txt]
  file delete -force $out $out.resize
  set session [lindex [split $name _] 0]
  exec env FLOW_LEVEL=$::level FLOW_BUILD=$::build PORT_HOLD_SESSION=$session PORT_HOLD_ODB=$odb \
    PORT_HOLD_SPEF=$spef PORT_HOLD_OUT=$out [info nameofexecutable] -exit -no_init -threads $::ROUTE_THREADS \
    -log [file join $::build port_hold_$name.log] [info script] > /dev/null 2>@1
  set channel [open $out]
  set table {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $table
}

# Extract the routed wires, and write both corners' parasitics
proc extract_both {tag} {
  extract_routed
  foreach corner {slow fast} {
    write_corner_spef $corner [file join $::build port_hold_${tag}_$corner.spef]
  }
}

# The fast corner, where the pads are chosen
define_corners fast
read_views
read_db [file join $build shift_repair.odb]
source [file join $platform setRC.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_thread_count $ROUTE_THREADS
extract_both before
set spef [file join $build port_hold_before_fast.spef]
read_spef $spef
read_constraints [file join $root constraints $level.shift.sdc]
read_spef $spef
report_corner_slack fast
hold_against_lanes

# The same outputs at the slow corner, and their functional setup, each in a session of its own
set slow_spef [file join $build port_hold_before_slow.spef]
set func_setup [run_session func [file join $build shift_repair.odb] $slow_spef]
set slow_before [run_session slow_before [file join $build shift_repair.odb] $slow_spef]

# Shift hold of a port at the fast corner against the lanes' registers, and its setup slack
proc fast_state {port} {
  return [list [port_slack $port min] [port_slack $port max]]
}

# The cell that drives the port's net: the port buffer, or a partition's pin
proc port_driver {port} {
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "flow: nothing drives $port"
}

global_route -start_incremental
remove_fillers

# Size up the paths of the outputs short of the functional setup guard, as the slow session chose
set resized {}
set channel [open [file join $build port_hold_func.txt.resize]]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign $line port before after changes
  if {![dict size $changes]} {
    error [format "flow: %s keeps %.3f ns of functional setup, and stronger cells on its path give %.3f ns" $port $before $after]
  }
  dict for {name kind} $changes {
    replace_cell $name $kind
    # The database's own name, with its brackets escaped, as the hold below compares it
    lappend resized [[[block] findInst $name] getName]
  }
  puts [format "flow: %s functional setup %.3f ns, %.3f ns with %s" $port $before $after \
    [join [lmap {name kind} $changes {string cat $name " " $kind}] ", "]]
}
close $channel

# Hold every other placed cell where it is while the new and the resized cells are legalized,
# but for the cells that a resized cell now overlaps, which may give way to it
set grown {}
foreach name $resized {
  set box [[[block] findInst $name] getBBox]
  lappend grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placed {}
set freed {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $resized} continue
  set box [$inst getBBox]
  set overlaps 0
  foreach area $grown {
    lassign $area lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      set overlaps 1
    }
  }
  if {$overlaps} {
    lappend freed [$inst getName]
  } else {
    lappend placed $inst
    dict set origins [$inst getName] [$inst getLocation]
  }
}
puts "flow: [llength $resized] cells resized, [llength $freed] cells that they overlap free to move: [join $freed {, }]"

# Pad each output short of the margin at either corner
set pads {}
set refused {}
set added 0
set index 0
foreach port [output_ports] {
  lassign [fast_state $port] fast_before fast_setup_before
  lassign [dict get $slow_before $port] slow_hold
  set short [expr {($fast_before ne "" && $fast_before < $PORT_HOLD_MARGIN) || ($slow_hold ne "" && $slow_hold < $PORT_HOLD_MARGIN)}]
  if {!$short} continue
  set guard [lindex [dict get $func_setup $port] 0]
  set driver [port_driver $port]
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    # A partition's pin drives the port: the cell goes at the port's pin
    set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [$core xMin]] + 5.0), [microns [$core xMax]] - 5.0)}]
    set y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], [microns [$core yMin]] + 5.0), [microns [$core yMax]] - 5.0)}]
    set target [list -net [[$driver getNet] getName]]
    set where "at the pin"
  } else {
    # The port buffer drives the port: the cell goes ahead of its input, beside it
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set target [list -load_pins [get_pins [$inst getName]/A]]
    set where "beside [$inst getName]"
  }

  # Try one cell in each kind from the shortest, then a second ahead of it; the guard ends the
  # search, since a longer cell only takes more setup
  set choice {}
  set cells {}
  set fits 1
  foreach count {1 2} {
    set name port_hold_$index
    incr index
    set cell [insert_buffer -buffer_cell [lindex $PORT_HOLD_CELLS 0] {*}$target -buffer_name $name -net_name $name \
      -location [list [expr {$x - 2.0 * $count}] $y]]
    lappend cells $cell
    if {[lindex $target 0] eq "-load_pins"} {
      set target [list -load_pins [get_pins [$cell getName]/A]]
    }
    foreach kind $PORT_HOLD_CELLS {
      replace_cell [$cell getName] $kind
      lassign [fast_state $port] fast_after fast_setup_after
      set delay [expr {$PORT_HOLD_SLOW_FACTOR * ($fast_setup_before - $fast_setup_after)}]
      set fits [expr {$guard eq "" || $guard - $delay >= $PORT_HOLD_SETUP_GUARD}]
      if {!$fits} break
      if {$fast_after >= $PORT_HOLD_MARGIN} {
        set choice [join [lmap c $cells {[$c getMaster] getName}] " "]
        break
      }
    }
    if {[llength $choice] || !$fits} break
  }
  if {![llength $choice]} {
    lappend refused $port
    puts [format "flow: %s needs hold (%+.3f ns fast) that two cells do not give or the setup guard refuses (functional setup %s ns)" \
      $port $fast_before $guard]
    continue
  }
  incr added [llength $cells]
  dict set pads $port [list $choice [join [lmap c $cells {$c getName}] " "] $where $x $y $fast_before $fast_after $guard]
  puts [format "flow: %s, %s %s: fast hold %+.3f to %+.3f ns, functional setup %.3f ns" \
    $port $choice $where $fast_before $fast_after $guard]
}
if {[llength $refused]} {
  error "flow: the setup guard refused pads that hold needs at [join $refused {, }]"
}
puts "flow: [dict size $pads] outputs padded with $added cells"

# Legalize the new cells around the placed ones, which are held
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $placed {
  if {[$inst getLocation] ne [dict get $origins [$inst getName]]} {
    incr moved
  }
}
if {$moved} {
  error "flow: legalization moved $moved cells that were placed"
}
puts "flow: [llength $placed] placed cells kept where they were"

# Route the touched nets again
global_route -end_incremental
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc [file join $build port_hold_drc.rpt] -verbose 1
check_antennas

save_stage final
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# Time the routed pads at both corners, and check the guard on the slow corner's own delays
extract_both after
set spef [file join $build port_hold_after_fast.spef]
read_spef $spef
hold_against_lanes
set slow_after [run_session slow_after [file join $build final.odb] [file join $build port_hold_after_slow.spef]]
set func_after [run_session func_after [file join $build final.odb] [file join $build port_hold_after_slow.spef]]
set failures {}
dict for {port figures} $func_after {
  lassign $figures slack guard
  if {$slack ne "" && $slack < $guard} {
    lappend failures "$port keeps [format %.3f $slack] ns of functional setup as flat timing reads it"
  }
}
set channel [open [file join $build port_hold.csv] w]
puts $channel "# Outputs padded for shift hold against the lanes' registers, written by flow/port_hold.tcl"
puts $channel "port,cells,names,where,aim_x_um,aim_y_um,placed_x_um,placed_y_um,hold_fast_before_ns,hold_fast_placed_ns,hold_fast_routed_ns,hold_slow_before_ns,hold_slow_routed_ns,func_setup_slow_before_ns,pad_slow_ns,func_setup_slow_after_ns"
dict for {port pad} $pads {
  lassign $pad kinds names where x y fast_before fast_placed guard
  lassign [fast_state $port] fast_routed
  lassign [dict get $slow_before $port] slow_hold_before slow_setup_before
  lassign [dict get $slow_after $port] slow_hold_after slow_setup_after
  set delay [expr {$slow_setup_before - $slow_setup_after}]
  set func_after [expr {$guard eq "" ? "" : $guard - $delay}]
  lassign [[[block] findInst [lindex $names 0]] getLocation] placed_x placed_y
  puts $channel [join [list $port "\"$kinds\"" "\"$names\"" "\"$where\"" [format %.1f $x] [format %.1f $y] \
    [format %.1f [microns $placed_x]] [format %.1f [microns $placed_y]] \
    {*}[lmap value [list $fast_before $fast_placed $fast_routed $slow_hold_before $slow_hold_after $guard $delay $func_after] {
      expr {$value eq "" ? "" : [format %.3f $value]}
    }]] ,]
  if {$func_after ne "" && $func_after < $PORT_HOLD_SETUP_GUARD} {
    lappend failures "$port keeps [format %.3f $func_after] ns of functional setup"
  }
}
close $channel

# Worst shift hold of every output at each corner, against the lanes' registers
set worst_fast {}
set worst_slow {}
foreach port [output_ports] {
  lassign [fast_state $port] fast
  lassign [dict get $slow_after $port] slow
  if {$fast ne "" && (![llength $worst_fast] || $fast < [lindex $worst_fast 0])} {
    set worst_fast [list $fast $port]
  }
  if {$slow ne "" && (![llength $worst_slow] || $slow < [lindex $worst_slow 0])} {
    set worst_slow [list $slow $port]
  }
}
foreach corner {fast slow} worst [list $worst_fast $worst_slow] {
  lassign $worst slack port
  puts [format "flow: routed shift hold at the outputs against the lanes' registers, %s corner: worst %+.3f ns at %s" \
    $corner $slack $port]
  if {$slack < $PORT_HOLD_ROUTED_FLOOR} {
    lappend failures "$port holds [format %+.3f $slack] ns at the $corner corner"
  }
}
if {[llength $failures]} {
  foreach name {final.odb final.def final.v} {
    file delete -force [file join $build $name]
  }
  error "flow: [join $failures {; }]"
}
