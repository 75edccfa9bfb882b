# Flat timing of the top with its lanes
source [file join [file dirname [info script]] setup.tcl]

# FLAT_BUILD, FLAT_TOP_BUILD and FLAT_LANE_BUILD may name other folders, for levels built elsewhere
set flat_build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : [file join $root build flat]}]
set modes {func shift}
set corners {slow fast}

# Figures that every session must give, and those that only the functional slow session gives
set slack_figures {setup hold recovery removal}
set clock_figures {
  clk_core_min clk_core_mean clk_core_max clk_core_skew
  clk_cfg_min clk_cfg_mean clk_cfg_max clk_core_cfg_skew
  port_registers_min port_registers_max port_registers_outside
}
foreach lane {0 1 2 3} {
  foreach clock [list clk_rx$lane clk_tx$lane] {
    lappend clock_figures ${clock}_max ${clock}_skew
  }
}

# Limits of the specification: clk_core and clk_cfg at most 5.1 ns to any flop with skew within
# 0.7 ns, clk_rx and clk_tx at most 2.7 ns with skew within 0.5 ns, port registers within 0.3 ns
# below the fabric's 5.1 ns
set CLOCK_MAX 5.1
set CLOCK_SKEW 0.7
set PHY_CLOCK_MAX 2.7
set PHY_CLOCK_SKEW 0.5
set PORT_WINDOW {4.8 5.1}

# Inputs, each checked before it is read
proc input_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "flat: input missing: $path"
  }
  return $path
}

# Record one figure: mode, corner, name, value, limit and verdict
proc figure {name value limit pass} {
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  set line [format "flat: %-5s %-4s %-24s %10s   %-18s %s" $::mode $::corner $name $value $limit $verdict]
  puts $line
  puts $::results [list $name $value $limit $verdict]
  flush $::results
}

# Run without FLOW_MODE, the script starts itself again for each mode and corner, so that each
# is timed in a session of its own with one corner loaded, and then judges all their figures.
if {![info exists ::env(FLOW_MODE)]} {
  file mkdir $flat_build
  set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
  set failures {}

  # Time each mode and corner in a session of its own
  foreach mode $modes {
    foreach corner $corners {
      set result [file join $flat_build ${mode}_$corner.txt]
      file delete -force $result
      puts "flat: timing $mode mode at the $corner corner"
      set log [file join $flat_build ${mode}_$corner.log]
      set status [catch {
        exec env FLOW_MODE=$mode FLOW_CORNER=$corner [info nameofexecutable] -exit -no_init \
          -threads $threads -log $log [info script] > /dev/null 2>@1
      } message]
      if {$status} {
        lappend failures "$mode $corner session failed: [lindex [split $message \n] 0]"
      }
      if {[file exists $log]} {
        set channel [open $log]
        foreach line [split [read $channel] \n] {
          if {[string match "flat: *" $line] || [string match "Error*" $line]} {
            puts $line
          }
        }
        close $channel
      }
    }
  }

  # Table the shift-mode hold endpoints at the fast corner within 0.03 ns of a miss, each with the
  # functional setup slack of the same path at the slow corner, in a session of its own
  set near [file join $flat_build shift_fast_near.txt]
  set table [file join $flat_build shift_hold_paths.csv]
  file delete -force $table
  if {[file exists $near]} {
    set log [file join $flat_build paths_func_slow.log]
    set status [catch {
      exec env FLOW_MODE=func FLOW_CORNER=slow FLAT_PATHS=$near FLAT_TABLE=$table [info nameofexecutable] \
        -exit -no_init -threads $threads -log $log [info script] > /dev/null 2>@1
    } message]
    if {$status || ![file exists $table]} {
      lappend failures "path table session failed: [lindex [split $message \n] 0]"
    } else {
      puts "flat: shift-mode hold near misses at the fast corner, with functional setup at the slow corner, in $table"
    }
  } else {
    lappend failures "shift fast near-miss list missing"
  }

  # Judge every figure, and fail on any that is missing
  foreach mode $modes {
    foreach corner $corners {
      set expected [list unannotated_drivers {*}$slack_figures]
      if {$mode eq "func"} {
        lappend expected untimed_async_pins
      }
      if {$mode eq "func" && $corner eq "slow"} {
        lappend expected {*}$clock_figures
      }
      set found {}
      set result [file join $flat_build ${mode}_$corner.txt]
      if {[file exists $result]} {
        set channel [open $result]
        foreach line [split [string trim [read $channel]] \n] {
          lassign $line name value limit verdict
          dict set found $name $verdict
        }
        close $channel
      }
      foreach name $expected {
        if {![dict exists $found $name]} {
          lappend failures "$mode $corner $name missing"
        } elseif {[dict get $found $name] ne "pass"} {
          lappend failures "$mode $corner $name"
        }
      }
      dict for {name verdict} $found {
        if {$verdict ne "pass" && $name ni $expected} {
          lappend failures "$mode $corner $name"
        }
      }
    }
  }
  if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
      puts "flat: miss: $failure"
    }
    puts "flat: FAIL, [llength [lsort -unique $failures]] misses"
    exit 1
  }
  puts "flat: PASS"
  exit 0
}

# One mode at one corner from here on
# The path table session writes the table in place of the figures.
set results [open [file join $flat_build [expr {[info exists ::env(FLAT_PATHS)] ? "paths" : "${mode}_$corner"}].txt] w]
set lane_build [expr {[info exists ::env(FLAT_LANE_BUILD)] ? $::env(FLAT_LANE_BUILD) : [file join $root build $LANE]}]
set top_build [expr {[info exists ::env(FLAT_TOP_BUILD)] ? $::env(FLAT_TOP_BUILD) : [file join $root build $TOP]}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Read the cells and SRAMs of the corner, and each level's routed netlist
# The lane is linked from its own netlist, so it is timed through its cells rather than its model.
define_corners $corner
read_lef $TECH_LEF
read_lef $SC_LEF
foreach master [list $SRAM_MASTER RM_IHPSG13_2P_512x32_c2_bm_bist] {
  read_lef [input_file $kit/sg13g2_sram/lef/$master.lef]
  read_liberty [input_file $kit/sg13g2_sram/lib/${master}_$SRAM_CORNER.lib]
}
read_liberty [input_file [lindex $LIB_FILES 0]]
read_verilog [input_file [file join $top_build final.v]]
read_verilog [input_file [file join $lane_build final.v]]
link_design -hier $TOP
set lane_cells [llength [get_cells -quiet u_lane0/*]]
if {$lane_cells == 0} {
  error "flat: the lanes were not linked from their netlist"
}
puts "flat: [llength [get_cells -hierarchical *]] cells linked, $lane_cells in each lane"

# Read each level's parasitics, the lanes' under their instance paths, ahead of the constraints,
# whose port budgets take the register at the mean routed clock arrival as their reference
read_spef [input_file [file join $top_build final_$corner.spef]]
foreach lane $lanes {
  read_spef -path $lane [input_file [file join $lane_build final_$corner.spef]]
}

# Read the constraints of the mode
# The lane's own exceptions between its clocks are applied to each instance, with the top's
# names of that instance's clocks.
set ::clock_tree_built 1
read_sdc [input_file [file join $root constraints $TOP.$mode.sdc]]
set channel [open [input_file [file join $root constraints $LANE.$mode.sdc]]]
set lane_sdc [read $channel]
close $channel
set exceptions 0
foreach line [split $lane_sdc \n] {
  if {![regexp {^set_(max_delay|false_path) .*-from \[get_clocks } $line]} continue
  foreach lane {0 1 2 3} {
    eval [string map [list {clk_rx]} "clk_rx$lane\]" {clk_tx]} "clk_tx$lane\]"] $line]
    incr exceptions
  }
}
puts "flat: $exceptions clock exceptions of the lane applied to the four instances"

# The lane's asynchronous inputs have no hold relation to any clock in its own constraints; the
# same cut is applied through each instance's pin, since the top's constraints may time the port
set cuts 0
foreach line [split $lane_sdc \n] {
  if {![regexp {^set_false_path -hold -from \[get_ports (\S+)\]} $line -> port]} continue
  foreach lane $lanes {
    set_false_path -hold -through [get_pins $lane/$port]
    incr cuts
  }
}
puts "flat: $cuts hold cuts of the lane's asynchronous inputs applied to the four instances"
set_propagated_clock [all_clocks]

# The path table: for each shift-mode hold near miss, the functional setup slack of the same path
if {[info exists ::env(FLAT_PATHS)]} {
  set channel [open $::env(FLAT_PATHS)]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  set table [open $::env(FLAT_TABLE) w]
  puts $table "startpoint,endpoint,shift_hold_fast_ns,func_setup_slow_ns"
  foreach row $rows {
    lassign $row start end hold
    # A register's path starts at its clock, so the search starts from the cell
    set from [get_pins -quiet $start]
    if {[llength $from]} {
      set from [get_cells -of_objects $from]
    } else {
      set from [get_ports $start]
    }
    set to [get_pins -quiet $end]
    if {![llength $to]} {
      set to [get_ports $end]
    }
    set paths [find_timing_paths -path_delay max -from $from -to $to]
    set setup [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts $table "$start,$end,$hold,$setup"
  }
  close $table
  close $results
  exit 0
}

# Fail on driven nets that no parasitics reached
# SRAM outputs of unused ports drive no net and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat: no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
figure unannotated_drivers $unannotated "0" [expr {$unannotated == 0}]

# Worst slack of each kind of check, by path group
# Recovery and removal fall into the asynchronous group, the set_max_delay bounds into their own.
proc worst_by_group {side} {
  with_output_to_variable text {report_checks -path_delay $side -format end -group_path_count 1 -digits 3}
  set worst {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {group (.+)$} $line -> group]} continue
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      set kind [expr {$group eq "asynchronous" ? "async" : "sync"}]
      if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
  }
  return $worst
}

set maximum [worst_by_group max]
set minimum [worst_by_group min]

# Write the worst paths of each group for the record
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -digits 3}
  set channel [open [file join $flat_build ${mode}_${corner}_$side.rpt] w]
  puts $channel $text
  close $channel
}
# Shift mode at the fast corner: list every hold endpoint within 0.03 ns of a miss, with its start
if {$mode eq "shift" && $corner eq "fast"} {
  set channel [open [file join $flat_build shift_fast_near.txt] w]
  foreach path [find_timing_paths -path_delay min -slack_max 0.03 -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [list $start $end [format %.3f [get_property $path slack]]]
  }
  close $channel
}

foreach {name kinds key} {setup maximum sync hold minimum sync recovery maximum async removal minimum async} {
  set values [set $kinds]
  if {[dict exists $values $key]} {
    set slack [dict get $values $key]
    figure $name $slack ">= 0" [expr {$slack >= 0}]
  } elseif {$mode eq "func"} {
    figure $name none "a timed path" 0
  } else {
    figure $name none "none in shift" 1
  }
}

# Every asynchronous reset and set pin of a flop must be timed, unless a tie cell holds it
# The reset synchronizers' own pins take the chip reset or loss of lock straight from the port,
# which is bounded by set_max_delay with hold cut, so they need recovery alone. In shift mode the
# synchronizers hold every domain out of reset, so no pin there is timed.
proc tied {pin} {
  for {set step 0} {$step < 200} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match "sg13g2_tie*" $ref]} {
      return 1
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
  return 0
}

if {$mode eq "func"} {
  set timed 0
  set tied 0
  set bounded 0
  set untimed {}
  foreach pin [get_pins -hierarchical -filter "name == RESET_B || name == SET_B"] {
    set cell [get_cells -of_objects $pin]
    if {![string match "sg13g2_*df*" [get_property $cell ref_name]]} continue
    if {[tied $pin]} {
      incr tied
      continue
    }
    set recovery [get_property $pin slack_max]
    set removal [get_property $pin slack_min]
    if {abs($recovery) > 1e6} {
      lappend untimed [get_full_name $pin]
    } elseif {abs($removal) > 1e6} {
      incr bounded
    } else {
      incr timed
    }
  }
  puts "flat: $timed asynchronous pins timed, $bounded bounded from an asynchronous port, $tied held by tie cells"
  figure untimed_async_pins [llength $untimed] "0" [expr {[llength $untimed] == 0 && $timed > 0}]
  foreach pin [lrange $untimed 0 4] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set from [expr {[llength $driver] ? "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])" : "a port"}]
    puts "flat: untimed $pin, driven by $from"
  }
}

# Clock targets, at the slow corner in functional mode
# Derates are taken off, so the spread is the trees' own, and each arrival is midway between early
# and late, as the port budgets count it.
if {$mode ne "func" || $corner ne "slow"} {
  close $results
  exit 0
}
unset_timing_derate

proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Arrivals at the clock pins of a clock's flops, SRAMs and clock gates left out
proc flop_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match "sg13g2_*df*" [get_property $cell ref_name]]} continue
    set time [arrival $pin $clock]
    if {$time ne ""} {
      dict set found [get_full_name $pin] $time
    }
  }
  return $found
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

set core [flop_arrivals clk_core]
set cfg [flop_arrivals clk_cfg]
if {![dict size $core] || ![dict size $cfg]} {
  error "flat: no flop arrivals of clk_core or clk_cfg"
}
set in_lanes 0
foreach pin [dict keys $core] {
  if {[string match u_lane* $pin]} {
    incr in_lanes
  }
}
puts "flat: clk_core reaches [dict size $core] flops, $in_lanes of them in the lanes; clk_cfg [dict size $cfg]"
if {$in_lanes == 0 || $in_lanes == [dict size $core]} {
  error "flat: clk_core flops of the top or of the lanes are missing"
}

set lane_core [dict filter $core key u_lane*/*]
set top_core [dict filter $core script {pin time} {expr {![string match u_lane*/* $pin]}}]
lassign [spread $top_core] low mean high
puts [format "flat: clk_core at the top's flops %.3f to %.3f ns, mean %.3f" $low $high $mean]
lassign [spread $lane_core] low mean high
puts [format "flat: clk_core at the lanes' flops %.3f to %.3f ns, mean %.3f" $low $high $mean]
lassign [spread $core] low mean high
figure clk_core_min [format %.3f $low] "" 1
figure clk_core_mean [format %.3f $mean] "about 4.9" 1
figure clk_core_max [format %.3f $high] "<= $CLOCK_MAX" [expr {$high <= $CLOCK_MAX}]
figure clk_core_skew [format %.3f [expr {$high - $low}]] "<= $CLOCK_SKEW" [expr {$high - $low <= $CLOCK_SKEW}]
lassign [spread $cfg] low mean high
figure clk_cfg_min [format %.3f $low] "" 1
figure clk_cfg_mean [format %.3f $mean] "about 4.9" 1
figure clk_cfg_max [format %.3f $high] "<= $CLOCK_MAX" [expr {$high <= $CLOCK_MAX}]
lassign [spread [dict merge $core $cfg]] low mean high
figure clk_core_cfg_skew [format %.3f [expr {$high - $low}]] "<= $CLOCK_SKEW" [expr {$high - $low <= $CLOCK_SKEW}]

foreach lane {0 1 2 3} {
  foreach clock [list clk_rx$lane clk_tx$lane] {
    set arrivals [flop_arrivals $clock]
    if {![dict size $arrivals]} {
      figure ${clock}_max none "<= $PHY_CLOCK_MAX" 0
      continue
    }
    lassign [spread $arrivals] low mean high
    figure ${clock}_max [format %.3f $high] "<= $PHY_CLOCK_MAX" [expr {$high <= $PHY_CLOCK_MAX}]
    figure ${clock}_skew [format %.3f [expr {$high - $low}]] "<= $PHY_CLOCK_SKEW" [expr {$high - $low <= $PHY_CLOCK_SKEW}]
  }
}

# Port registers of the fabric and the timing unit: the flops that their inputs reach and the
# flops that drive their outputs
set port_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* tu_*}]
set port_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set port_pins {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
    lappend port_pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
    lappend port_pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
  }
}
set port_pins [lsort -unique $port_pins]
set outside 0
set times {}
foreach pin $port_pins {
  if {![dict exists $core $pin]} {
    error "flat: port register $pin has no clk_core arrival"
  }
  set time [dict get $core $pin]
  lappend times $time
  if {$time < [lindex $PORT_WINDOW 0] || $time > [lindex $PORT_WINDOW 1]} {
    incr outside
  }
}
if {![llength $times]} {
  error "flat: no fabric or timing-unit port registers found"
}
puts "flat: [llength $port_pins] fabric and timing-unit port registers"
figure port_registers_min [format %.3f [tcl::mathfunc::min {*}$times]] ">= [lindex $PORT_WINDOW 0]" \
  [expr {[tcl::mathfunc::min {*}$times] >= [lindex $PORT_WINDOW 0]}]
figure port_registers_max [format %.3f [tcl::mathfunc::max {*}$times]] "<= [lindex $PORT_WINDOW 1]" \
  [expr {[tcl::mathfunc::max {*}$times] <= [lindex $PORT_WINDOW 1]}]
figure port_registers_outside $outside "0" [expr {$outside == 0}]
close $results
