# Flow setup shared by the stages

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform $::env(PLATFORM_DIR)

# Cell views of the corner, slow unless FLOW_CORNER names another
# The cells and technology are read from the platform, as sign-off reads them; the SRAMs from the kit.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set STDCELL_CORNERS {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set SRAM_CORNERS {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set RC_CAPACITANCE_SCALES {slow 1.12 fast 0.88 typ 1.0}
set STDCELL_CORNER [dict get $STDCELL_CORNERS $corner]
set SRAM_CORNER [dict get $SRAM_CORNERS $corner]
set TECH_LEF $platform/lef/sg13g2_tech.lef
set SC_LEF $platform/lef/sg13g2_stdcell.lef
set LIB_FILES [list $platform/lib/sg13g2_stdcell_$STDCELL_CORNER.lib]
set ADDITIONAL_LEFS {}
set ADDITIONAL_LIBS {}

# Mode of the partitions' timing views, func unless FLOW_MODE names another
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

source [file join $root flow $level.cfg.tcl]

# Read every view of the level
proc read_views {} {
  foreach lef [list $::TECH_LEF $::SC_LEF {*}$::ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib [list {*}$::LIB_FILES {*}$::ADDITIONAL_LIBS] {
    read_liberty $lib
  }
}

# Read the views of several corners into one session, for repair at all of them
# Block views follow the corner by name: the SRAM's by its corner string, a partition's by its suffix.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach lef [list $::TECH_LEF $::SC_LEF {*}$::ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach corner $corners {
    set stdcell [dict get $::STDCELL_CORNERS $corner]
    set sram [dict get $::SRAM_CORNERS $corner]
    read_liberty -corner $corner [file join $::platform lib sg13g2_stdcell_$stdcell.lib]
    foreach lib $::ADDITIONAL_LIBS {
      read_liberty -corner $corner [string map [list $::SRAM_CORNER $sram _$::corner.lib _$corner.lib] $lib]
    }
  }
}

# Open a stage's checkpoint with the functional constraints and wire values, at one corner or several
proc open_stage {stage {corners {}}} {
  if {[llength $corners]} {
    read_corner_views $corners
  } else {
    read_views
  }
  read_db [file join $::build $stage.odb]
  read_constraints [file join $::root constraints $::level.func.sdc]
  source [file join $::platform setRC.tcl]
}

# Extract the routed wires with the technology's own layer and via resistances
# The platform's estimate settings (setRC.tcl) write their own figures over the technology's layer
# resistances in the database, and extraction reads those: every via came out at 0.002 ohm against
# the 20 ohm of the technology LEF, and sign-off, which extracts with the LEF's figures, read the
# routed top up to 0.14 ns slower than the flow. The LEF's figures are put back for the extraction,
# and the estimate settings after it, for the repairs that follow.
proc extract_routed {} {
  set channel [open $::TECH_LEF]
  set text [read $channel]
  close $channel
  set tech [[ord::get_db] getTech]
  set count 0
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END } $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      [$tech findLayer $layer] setResistance $value
      incr count
    }
  }
  if {$count < 10} {
    error "flow: only $count layer resistances found in [file tail $::TECH_LEF]"
  }
  extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
  source [file join $::platform setRC.tcl]
}

# Worst setup and hold slack of each corner, and the total of negative slack
proc report_corner_slack {corners} {
  foreach corner $corners {
    set worst {}
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
      set slacks [lmap slack [regexp -all -inline -line {\s-?\d+\.\d+$} $text] {string trim $slack}]
      lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    }
    puts "flow: $corner setup [lindex $worst 0] hold [lindex $worst 1]"
  }
  report_tns -digits 3
  report_tns -min -digits 3
}

# Read constraints, failing on any of their warnings
# A pattern that matches nothing is only a warning to the timer, and the line it guards then does nothing.
proc read_constraints {file} {
  tee -variable ::sdc_messages [list read_sdc $file]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $::sdc_messages]
  if {[llength $warnings]} {
    error "flow: [llength $warnings] warnings in [file tail $file], such as a name that matches nothing:\n[join $warnings \n]"
  }
}

# Fail on a macro that is unplaced, off the grid, outside the core or over another macro
proc check_macros {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set macros {}
  set problems {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend problems [format "%s at %.3f %.3f is off the manufacturing grid" $name [microns $x] [microns $y]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
  }
  foreach inst $macros {
    foreach other $macros {
      if {[string compare [$inst getName] [$other getName]] >= 0} continue
      set a [$inst getBBox]
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "flow: illegal macros:\n[join $problems \n]"
  }
  puts "flow: [llength $macros] macros placed legally"
}

# Write the last extraction as a corner's parasitics: the kit's rules are nominal, and the slow corner
# takes more capacitance and the fast one less, by RC_CAPACITANCE_SCALES
proc write_corner_spef {corner path} {
  write_spef $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set scale [dict get $::RC_CAPACITANCE_SCALES $corner]
  set channel [open $path w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $channel
  puts "flow: wrote [file tail $path], capacitance scaled by $scale"
}

proc save_stage {stage} {
  write_db [file join $::build $stage.odb]
  puts "flow: wrote $stage.odb"
}

# Port that a clock or data pin traces back to, through buffers, clock muxes (functional input) and clock gates
proc root_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name {A0 CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Inputs that meet logic directly: a load on the port's net that is neither one of the allowed
# cells nor a diode
proc bare_inputs {{allowed {sg13g2_buf_*}}} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set kept [string match sg13g2_antenna* $master]
      foreach pattern $allowed {
        set kept [expr {$kept || [string match $pattern $master]}]
      }
      if {!$kept} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# A buffer of its own beside each port's pin, inside the core
# The buffer's name takes no brackets from a bus port's name: sign-off matched no parasitics to
# the pins of an instance named s_axis_tdata[98]_port, and timed its wires as if they had none.
proc buffer_inputs {bterms} {
  set buffers {}
  foreach bterm $bterms {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [microns [$core xMin]] + 5.0), [microns [$core xMax]] - 5.0)}]
    set y [expr {min(max($y, [microns [$core yMin]] + 5.0), [microns [$core yMax]] - 5.0)}]
    set name [string map {[ _ ] _} [$bterm getName]]_port
    set buffer [insert_buffer -buffer_cell $::PORT_BUFFER_CELL -net [[$bterm getNet] getName] \
      -buffer_name $name -net_name $name -location [list $x $y]]
    lappend buffers $buffer
  }
  return $buffers
}

# Flops that a clock mux clocks, through buffers, inverters, delay cells and clock gates
proc mux_flops {mux} {
  set pins {}
  set nets {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [$inst getName]/CLK
        }
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Every n-th of a list, at most count of them
proc sample_pins {pins count} {
  set every [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $every} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

proc mean_arrival {pins clock} {
  set times [lmap pin $pins {pin_arrival $pin $clock slow}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Earliest and latest arrival of a clock at pins, slow corner
proc spread {pins clock} {
  set times [lmap pin $pins {pin_arrival $pin $clock slow}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Centre a clock's registers on an aim by a root delay chain, by default the one named after the clock
# Every register behind the chain moves by the same delay, so one register's arrival measures a
# change. Whole buffers come out of the chain first where it is too long, then each round takes
# the single swap of a chain cell that brings the centre nearest the aim, until none helps.
proc trim_clock {clock pins aim {prefix ""}} {
  if {$prefix eq ""} {
    set prefix ${clock}_delay
  }
  set chain {}
  foreach inst [[block] getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      lappend chain $inst
    }
  }
  if {[llength $chain] < 2} {
    error "flow: no root delay chain $prefix of $clock"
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

# Arrival at a pin at a corner, midway between early and late of the rising edge
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "flow: no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Partitions' pins of a clock's name
proc block_pins {clock} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $clock] ne "NULL"} {
      lappend pins [$inst findITerm $clock]
    }
  }
  return $pins
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Routing layers from the lowest to the highest named, in the technology's order
proc routing_layers {low high} {
  set names {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $low} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq $high} {
      break
    }
  }
  return $names
}
