# Report of a clock's tree behind the level's own clock mux, at one stage of the layout
# TREE_STAGE names the stage (cts, route_global, clock_trim or final), TREE_CLOCK the clock
# (clk_core by default). Placed stages are timed on placement estimates, route_global on global
# routing estimates, routed ones on the extracted parasitics that the flow wrote for them. The
# report goes to build/<level>/tree_<clock>_<stage>.txt: each cell of the tree with its level,
# place and arrival, each leaf cluster with its flops' units and arrivals, the cells from the mux
# to the earliest and the latest flop, the routed layers and length of the upper levels, and the
# arrival at the partitions' pins.
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(TREE_STAGE)
set tree_clock [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk_core"}]
set ::clock_tree_built 1
define_corners slow
read_views
read_db [file join $build $stage.odb]
read_sdc [file join $root constraints $level.func.sdc]
switch -- $stage {
  cts - place_detail - shift_hold {
    estimate_parasitics -placement
    set source "placement estimates"
  }
  route_global {
    estimate_parasitics -global_routing
    set source "global routing estimates"
  }
  default {
    set spef [file join $build ${stage}_slow.spef]
    if {$stage eq "final"} {
      set spef [file join $build final_slow.spef]
    }
    if {![file exists $spef]} {
      error "tree: no parasitics $spef"
    }
    read_spef $spef
    set source "extracted parasitics ([file tail $spef])"
  }
}
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp "\\($::tree_clock \\^\\) r (-?\[0-9\]+\.\[0-9\]+):(-?\[0-9\]+\.\[0-9\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc place {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# The level's own mux of the clock: its functional input traces back to the clock's port
set mux ""
foreach inst [[block] getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  if {[root_port [$inst findITerm A0]] eq $tree_clock && [root_port [$inst findITerm A1]] eq "clk_scan"} {
    set mux $inst
  }
}
if {$mux eq ""} {
  error "tree: no clock mux of $tree_clock"
}

# Walk the tree from the mux, breadth first
set out [open [file join $build tree_${tree_clock}_$stage.txt] w]
puts $out "# $tree_clock tree behind [$mux getName] at stage $stage, slow corner, $source, derates off"
puts $out "# cell level master x y arrival_at_output fanout"
set parent [dict create]
set level_of [dict create [$mux getName] 0]
set queue [list $mux]
set leaves {}
set tree_nets {}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set level [dict get $level_of [$inst getName]]
  lappend tree_nets [list $net $level]
  set flops {}
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    incr fanout
    if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $load
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} $master]} {
      dict set parent [$load getName] [$inst getName]
      dict set level_of [$load getName] [expr {$level + 1}]
      lappend queue $load
    }
  }
  set time [arrival [$inst getName]/[[$output getMTerm] getName]]
  lassign [place $inst] x y
  puts $out [format "cell %s %d %s %.1f %.1f %s %d" [$inst getName] $level [[$inst getMaster] getName] $x $y $time $fanout]
  if {[llength $flops]} {
    lappend leaves [list $inst $level $flops]
  }
}

# Leaf clusters: the flops on one net of the tree
puts $out "# leaf driver level x y flops units arrival_min arrival_mean arrival_max sinks_x_min sinks_x_max"
set all {}
foreach leaf $leaves {
  lassign $leaf inst level flops
  set times {}
  set units {}
  set xs {}
  foreach flop $flops {
    set time [arrival [$flop getName]/CLK]
    if {$time eq ""} continue
    lappend times $time
    lappend xs [lindex [place $flop] 0]
    set name [$flop getName]
    set unit [lindex [split $name "./"] 0]
    regsub {\[[0-9]+\]$} $unit {} unit
    dict incr units $unit
    lappend all [list $time $name [lindex [place $flop] 0] [lindex [place $flop] 1] [$inst getName]]
  }
  if {![llength $times]} continue
  lassign [place $inst] x y
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "leaf %s %d %.1f %.1f %d %s %.4f %.4f %.4f %.1f %.1f" [$inst getName] $level $x $y \
    [llength $times] [join [dict keys $units] ,] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
if {![llength $all]} {
  error "tree: no flops behind the mux of $tree_clock"
}
set all [lsort -real -index 0 $all]
set times [lmap item $all {lindex $item 0}]
puts [format "tree: %s at stage %s, %d flops from %.3f to %.3f ns, mean %.3f" $tree_clock $stage [llength $all] \
  [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]

# The cells from the mux to the earliest and the latest flop
foreach {label item} [list earliest [lindex $all 0] latest [lindex $all end]] {
  lassign $item time name x y driver
  puts $out [format "# path to the %s flop %s at %.1f %.1f, %.4f ns" $label $name $x $y $time]
  puts [format "tree: %s flop %s at x %.0f y %.0f um, %.3f ns" $label $name $x $y $time]
  set chain {}
  set cell $driver
  while {1} {
    set chain [linsert $chain 0 $cell]
    if {![dict exists $parent $cell]} break
    set cell [dict get $parent $cell]
  }
  foreach cell $chain {
    set inst [[block] findInst $cell]
    lassign [place $inst] cx cy
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    puts $out [format "path %s %s %s %.1f %.1f %s" $label $cell [[$inst getMaster] getName] $cx $cy [arrival $cell/$output]]
  }
}

# Routed length of each tree net by layer, for the upper levels
puts $out "# wire net level layer:length_um ..."
foreach item $tree_nets {
  lassign $item net level
  if {$level > 4} continue
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set layer ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$previous ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer [expr {int($length)}]
        }
        set previous [lrange $point 0 1]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  set text [lmap {layer length} $lengths {format "%s:%.0f" $layer [microns $length]}]
  puts $out "wire [$net getName] $level [join $text { }]"
}

# The clock's arrival at the partitions' pins of its name
foreach iterm [block_pins $tree_clock] {
  set pin [[$iterm getInst] getName]/$tree_clock
  set time [arrival $pin]
  puts $out "partition_pin $pin $time"
  puts [format "tree: %s at %s ns" $pin $time]
}

# Every flop with its arrival, for plots and sums
puts $out "# flop name x y arrival driver"
foreach item $all {
  lassign $item time name x y driver
  puts $out [format "flop %s %.1f %.1f %.4f %s" $name $x $y $time $driver]
}
close $out
puts "tree: written [file join $build tree_${tree_clock}_$stage.txt]"
