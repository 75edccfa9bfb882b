# Floorplan and scan check
source [file join [file dirname [info script]] setup.tcl]

read_views
if {[info exists ::env(FLOW_DEF)]} {
  read_def $::env(FLOW_DEF)
  puts "check: reading $::env(FLOW_DEF)"
} else {
  read_db [file join $build place_detail.odb]
  puts "check: reading [file join $build place_detail.odb]"
}

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    incr ::failures
    puts "check: FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "check:   $problem"
    }
    if {[llength $problems] > 10} {
      puts "check:   and [expr {[llength $problems] - 10}] more"
    }
  } else {
    puts "check: pass $name"
  }
}

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [[block] getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set macros {}
set cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells and macros over the core, or at the top cells over the room that the macros leave
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
if {$FLOORPLAN_KIND eq "partition"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}
lassign $CHECK_UTILIZATION low high
set problems {}
if {$utilization < $low || $utilization > $high} {
  lappend problems [format "utilization %.1f%% lies outside %s%% to %s%%" $utilization $low $high]
}
puts [format "check: utilization %.1f%%, cells %.0f um2, macros %.0f um2, %d cells, %d macros" \
  $utilization $cell_area $macro_area [llength $cells] [llength $macros]]
verdict utilization $problems

# Outline: the partition's aspect, or the top's height
set problems {}
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
if {$FLOORPLAN_KIND eq "partition" && abs($aspect - $CORE_ASPECT_WIDTH) > 0.02} {
  lappend problems [format "core aspect %.3f, not %.3f" $aspect $CORE_ASPECT_WIDTH]
}
if {$FLOORPLAN_KIND eq "top"} {
  set lane_tops [lmap inst $macros {expr {[[$inst getMaster] getName] eq $LANE ? [microns [[$inst getBBox] yMax]] : [continue]}}]
  set band [expr {$die_uy - $CORE_MARGIN - [tcl::mathfunc::max {*}$lane_tops]}]
  if {$band < $TOP_BAND - 5.0} {
    lappend problems [format "band above the lanes is %.1f um, under %.1f" $band $TOP_BAND]
  }
}
puts [format "check: die %.1f x %.1f um" $die_ux $die_uy]
verdict outline $problems

# Macros: orientation and row by the clock of the write port
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set clock [expr {$FLOORPLAN_KIND eq "partition" ? [root_port [$inst findITerm A_CLK]] : ""}]
  if {$orient ni {R0 MX}} {
    lappend problems "$name is $orient; only R0 and MX are allowed"
  }
  if {$clock ne "" && [dict exists $MACRO_ROWS $clock] && $orient ne [dict get $MACRO_ROWS $clock orient]} {
    lappend problems "$name is $orient, but a macro written on $clock must be [dict get $MACRO_ROWS $clock orient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[microns [$box xMin]] < $core_lx || [microns [$box xMax]] > $core_ux || [microns [$box yMin]] < $core_ly || [microns [$box yMax]] > $core_uy} {
    lappend problems "$name leaves the core"
  }
}
verdict macros $problems

if {$FLOORPLAN_KIND eq "partition"} {

  # Macro rows: the lower row flush with both core edges, the upper row in the west half
  set problems {}
  set lower {}
  set upper {}
  foreach inst $macros {
    set clock [root_port [$inst findITerm A_CLK]]
    if {[dict exists $MACRO_ROWS $clock]} {
      lappend [dict get $MACRO_ROWS $clock row] $inst
    }
  }
  set west [lmap inst $lower {expr {abs([microns [[$inst getBBox] xMin]] - $core_lx) < 0.5 ? [$inst getName] : [continue]}}]
  set east [lmap inst $lower {expr {abs([microns [[$inst getBBox] xMax]] - $core_ux) < 0.5 ? [$inst getName] : [continue]}}]
  if {[llength $lower] && (![llength $west] || ![llength $east])} {
    lappend problems "the lower row is not flush with both core edges (west: $west, east: $east)"
  }
  foreach inst $upper {
    if {[microns [[$inst getBBox] xMax]] > ($core_lx + $core_ux) / 2.0 + 1.0 && [microns [[$inst getBBox] xMin]] > $core_lx + 0.5} {
      lappend problems "[$inst getName] is not in the west half"
    }
    foreach other $lower {
      if {[[$inst getBBox] yMin] <= [[$other getBBox] yMax]} {
        lappend problems "[$inst getName] is not above [$other getName]"
      }
    }
  }
  verdict macro_rows $problems

  # Pins: sides, halves and the core clock at the middle of the north edge
  set problems {}
  set south_west [lmap port [get_ports $PINS_SOUTH_WEST] {get_full_name $port}]
  set south_east [lmap port [get_ports $PINS_SOUTH_EAST] {get_full_name $port}]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$y < 1.0 ? "south" : ($y > $die_uy - 1.0 ? "north" : "side")}]
    if {$name in $south_west} {
      if {$side ne "south" || $x > $die_ux / 2.0} {
        lappend problems "$name is on the $side edge at x $x, not in the west half of the south edge"
      }
    } elseif {$name in $south_east} {
      if {$side ne "south" || $x < $die_ux / 2.0} {
        lappend problems "$name is on the $side edge at x $x, not in the east half of the south edge"
      }
    } elseif {$side ne "north"} {
      lappend problems "$name is on the $side edge, not the north edge"
    }
    if {$name eq $PIN_NORTH_MIDDLE && abs($x - $die_ux / 2.0) > $CHECK_CLOCK_PIN_TOLERANCE} {
      lappend problems [format "%s is at x %.1f, more than %.0f um from the middle" $name $x $CHECK_CLOCK_PIN_TOLERANCE]
    }
  }
  verdict pins $problems

} else {

  # Lanes: one row above the south edge, west to east by PHY, narrow channels
  set problems {}
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $LANE} continue
    regexp {phy(\d+)_los} [root_port [$inst findITerm phy_los]] -> index
    lappend lanes [list $index $inst]
  }
  set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
  set previous ""
  foreach inst $lanes {
    set box [$inst getBBox]
    if {abs([microns [$box yMin]] - $LANE_SOUTH_OFFSET) > 0.5} {
      lappend problems [format "%s stands %.2f um above the south edge, not %.1f" [$inst getName] [microns [$box yMin]] $LANE_SOUTH_OFFSET]
    }
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 0 || $channel > $LANE_CHANNEL_MAX} {
        lappend problems [format "channel of %.1f um between %s and %s" $channel [$previous getName] [$inst getName]]
      }
    }
    set previous $inst
  }
  if {[llength $lanes] != 4} {
    lappend problems "[llength $lanes] lanes, not 4"
  }
  verdict lanes $problems

  # Pins: fabric at the middle of the north edge, s_axis west of m_axis, the SRAM beside the span,
  # register and timing ports on the west edge, each lane's PHY pins below it and scan pins above it
  set problems {}
  proc pin_spot {name} {
    set box [[[block] findBTerm $name] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set west_max 0.0
  set east_min $die_ux
  set span_min $die_ux
  set span_max 0.0
  foreach port [get_ports -quiet $PINS_FABRIC_WEST] {
    lassign [pin_spot [get_full_name $port]] x y
    set west_max [expr {max($west_max, $x)}]
    set span_min [expr {min($span_min, $x)}]
    if {$y < $die_uy - 1.0} { lappend problems "[get_full_name $port] is not on the north edge" }
  }
  foreach port [get_ports -quiet $PINS_FABRIC_EAST] {
    lassign [pin_spot [get_full_name $port]] x y
    set east_min [expr {min($east_min, $x)}]
    set span_max [expr {max($span_max, $x)}]
    if {$y < $die_uy - 1.0} { lappend problems "[get_full_name $port] is not on the north edge" }
  }
  if {$west_max >= $east_min} {
    lappend problems "s_axis pins reach x $west_max, east of the first m_axis pin at $east_min"
  }
  if {abs(($span_min + $span_max) / 2.0 - $die_ux / 2.0) > $FABRIC_SPAN / 2.0} {
    lappend problems [format "the fabric span %.0f-%.0f is not at the middle of the north edge" $span_min $span_max]
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $LANE} continue
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $span_min && [microns [$box xMin]] < $span_max} {
      lappend problems "[$inst getName] stands under the fabric pin span"
    }
  }
  foreach port [get_ports -quiet $PINS_WEST] {
    lassign [pin_spot [get_full_name $port]] x y
    if {$x > 1.0} { lappend problems "[get_full_name $port] is not on the west edge" }
  }
  foreach inst $lanes {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        lassign [pin_spot $name] x y
        set edge [expr {[string match scan_* $name] ? "north" : ([regexp {^(phy|clk_rx|clk_tx)} $name] ? "south" : "")}]
        if {$edge eq ""} continue
        if {($edge eq "north" && $y < $die_uy - 1.0) || ($edge eq "south" && $y > 1.0)} {
          lappend problems "$name is not on the $edge edge"
        }
        if {$x < [microns [$box xMin]] || $x > [microns [$box xMax]]} {
          lappend problems "$name at x $x lies outside [$inst getName]"
        }
      }
    }
  }
  verdict pins $problems

}

# Halos: no cell within the halo of a macro
# Each macro's box grown by its halo, which the rows check below also reads
set halo_boxes {}
foreach macro $macros {
  lassign $MACRO_PLACE_HALO halo_x halo_y
  if {$FLOORPLAN_KIND eq "top" && [[$macro getMaster] getName] eq $LANE} {
    set halo_x $LANE_HALO
    set halo_y $LANE_HALO
  }
  set box [$macro getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
}
set problems {}
foreach macro $macros halo_box $halo_boxes {
  set box [$macro getBBox]
  lassign $halo_box lx ly ux uy
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
      lappend problems "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$them xMax] > [$box xMin] && [$them xMin] < [$box xMax] && [$them yMax] > [$box yMin] && [$them yMin] < [$box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict halos $problems

# Rows: at each height the rows meet, or a macro or its halo stands between them
# Filler cells go into rows only, so a site left between two rows stays empty, and the implant
# of the cells on either side of it then stands closer than the kit's pSD spacing (pSD.b).
set problems {}
set heights {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend heights [$box yMin] [list [$box xMin] [$box xMax] [$row getName] [$box yMax]]
}
dict for {y segments} $heights {
  set segments [lsort -integer -index 0 $segments]
  foreach left [lrange $segments 0 end-1] right [lrange $segments 1 end] {
    lassign $left -> left_x left_name row_top
    lassign $right right_x -> right_name
    if {$right_x == $left_x} continue
    set between 0
    foreach box $halo_boxes {
      lassign $box lx ly ux uy
      if {$ux > $left_x && $lx < $right_x && $uy > $y && $ly < $row_top} {
        set between 1
      }
    }
    if {$right_x < $left_x} {
      lappend problems [format "rows %s and %s overlap by %.2f um at y %.2f" $left_name $right_name [microns [expr {$left_x - $right_x}]] [microns $y]]
    } elseif {!$between} {
      lappend problems [format "%.2f um between rows %s and %s at x %.2f, y %.2f, with no macro or halo there" \
        [microns [expr {$right_x - $left_x}]] $left_name $right_name [microns $left_x] [microns $y]]
    }
  }
}
puts "check: [llength [[block] getRows]] rows at [dict size $heights] heights"
verdict rows $problems

# Pin layers within the level's routing layers
set problems {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni [routing_layers $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER]} {
        lappend problems "[$bterm getName] has a pin on $layer, outside $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER"
      }
    }
  }
}
verdict pin_layers $problems

# Routing layers against the level's sign-off limits
set problems {}
set limits [file join $root signoff $level.limits.toml]
set text [read [set channel [open $limits]]]
close $channel
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $text -> top_layer]} {
  lappend problems "$limits gives no routing top_layer"
} elseif {$top_layer ne $MAX_ROUTING_LAYER} {
  lappend problems "MAX_ROUTING_LAYER is $MAX_ROUTING_LAYER, the limits say $top_layer"
}
if {[regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer] && $supply_layer ni $PDN_PIN_LAYERS} {
  lappend problems "supply pins are on $PDN_PIN_LAYERS, the limits say $supply_layer"
}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lappend problems "[$net getName] is already routed"
  break
}
verdict routing_layers $problems

# Scan chains: traced from scan_in to scan_out through buffers
set problems {}
proc scan_loads {net} {
  # Follow buffers and inverter pairs that repair put on the scan nets; a load reached through an
  # odd number of inverters would take the inverted bit and does not count as a scan load
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [list $net $inverted] in $seen} continue
    lappend seen [list $net $inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        if {!$inverted} {
          lappend found $iterm
        }
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}
set stitched {}
dict for {clock chains} $SCAN_DOMAINS {
  foreach chain $chains {
    set bterm [[block] findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain splits or breaks after $length flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
        break
      }
      set inst [$load getInst]
      if {$inst in $stitched} {
        lappend problems "chain $chain loops at [$inst getName]"
        break
      }
      lappend stitched $inst
      incr length
      set last $inst
      set domain [root_port [$inst findITerm CLK]]
      if {$domain ne $clock} {
        lappend problems "chain $chain on $clock holds [$inst getName], clocked by $domain"
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at $end"
    }
    if {$length > $SCAN_MAX_LENGTH} {
      lappend problems "chain $chain is $length flops long, over $SCAN_MAX_LENGTH"
    }
    if {$last ne "" && [string match $SCAN_SYNC_FIRST_STAGE [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    puts "check: chain $chain on $clock, $length flops"
  }
}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL" && $inst ni $stitched} {
    lappend problems "[$inst getName] is on no chain"
  }
}
# Every flop is a scan flop, but for the reset synchronizers that the flow keeps out of the chains
foreach inst $cells {
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {!$excluded && [dict exists {sg13g2_dfrbp_1 1 sg13g2_dfrbp_2 1 sg13g2_dfrbpq_1 1 sg13g2_dfrbpq_2 1} [[$inst getMaster] getName]]} {
    lappend problems "[$inst getName] is no scan flop"
  }
}
verdict scan_chains $problems

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
