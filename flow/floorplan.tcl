# Floorplan
source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog [file join $build 1_synth.v]
link_design $TOP
read_constraints [file join $root constraints $level.func.sdc]

# Sum the synthesized area of the cells and of the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
puts [format "flow: cell area %.0f um2, macro area %.0f um2, %d macros" $cell_area $macro_area [llength $macros]]
set site_width 0.48
set row_height 3.78

if {$FLOORPLAN_KIND eq "partition"} {

  # Sort the SRAMs into rows by the clock of their write port
  set lower {}
  set upper {}
  foreach inst $macros {
    set clock [root_port [$inst findITerm A_CLK]]
    if {![dict exists $MACRO_ROWS $clock]} {
      error "flow: [$inst getName] is written on '$clock', which no macro row takes"
    }
    lappend [dict get $MACRO_ROWS $clock row] $inst
  }

  # Size the core at the target utilization as placed and the aspect, never narrower than the lower row
  # Scan flops, taps, port buffers and repair grow the synthesized cell area by PLACE_GROWTH.
  set placed_area [expr {$cell_area * $PLACE_GROWTH + $macro_area}]
  set core_area [expr {$placed_area * 100.0 / $CORE_UTILIZATION}]
  puts [format "flow: cells and macros as placed about %.0f um2" $placed_area]
  set core_width [expr {sqrt($core_area * $CORE_ASPECT_WIDTH)}]
  set min_width $MACRO_CHANNEL
  foreach inst $lower {
    set min_width [expr {$min_width + [microns [[$inst getMaster] getWidth]]}]
  }
  if {$core_width < $min_width} {
    puts [format "flow: core widened from %.1f to %.1f um for the lower macro row" $core_width $min_width]
    set core_width $min_width
  }
  set core_height [expr {$core_width / $CORE_ASPECT_WIDTH}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
  set die_height [expr {$core_height + 2 * $CORE_MARGIN}]

} else {

  # Order the lanes west to east by the PHY whose loss-of-lock port reaches them
  set lanes {}
  set others {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $LANE} {
      set port [root_port [$inst findITerm phy_los]]
      if {![regexp {phy(\d+)_los} $port -> index]} {
        error "flow: [$inst getName] takes phy_los from '$port'"
      }
      lappend lanes [list $index $inst]
    } else {
      lappend others $inst
    }
  }
  set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]

  # Size the die from the lane row
  set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
  set die_width [expr {2 * $LANE_EDGE + [llength $lanes] * $lane_width + ([llength $lanes] - 1) * $LANE_CHANNEL}]
  set die_width [expr {ceil(($die_width - 2 * $CORE_MARGIN) / $site_width) * $site_width + 2 * $CORE_MARGIN}]
  set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
  set die_height [expr {$LANE_SOUTH_OFFSET + $lane_height + $TOP_BAND + $CORE_MARGIN}]
  set die_height [expr {ceil(($die_height - 2 * $CORE_MARGIN) / $row_height) * $row_height + 2 * $CORE_MARGIN}]
  set core_width [expr {$die_width - 2 * $CORE_MARGIN}]
  set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
}

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source [file join $platform make_tracks.tcl]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, synthesized utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
lassign $MACRO_PLACE_HALO halo_x halo_y
set middle [expr {round($die_width / 2.0 / 0.42) * 0.42}]

if {$FLOORPLAN_KIND eq "partition"} {

  # Place the lower row flush with the west and east core edges, above the south strip
  set lower_y [expr {$core_ly + $SOUTH_STRIP + $halo_y}]
  set lower_height 0.0
  set east_x [expr {$core_ux - [microns [[[lindex $lower end] getMaster] getWidth]]}]
  foreach inst $lower x [list $core_lx $east_x] {
    if {$inst eq ""} continue
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation [dict get $MACRO_ROWS clk_core orient] -exact
    set lower_height [expr {max($lower_height, [microns [[$inst getMaster] getHeight]])}]
  }

  # Place the upper row above the central band, at the west edge
  set upper_y [expr {$lower_y + $lower_height + 2 * $halo_y + $CENTRAL_BAND}]
  foreach inst $upper {
    place_macro -macro_name [$inst getName] -location [list $core_lx $upper_y] -orientation [dict get $MACRO_ROWS clk_rx orient] -exact
  }
  foreach inst $macros {
    $inst setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

  # Place the core clock at the middle of the north edge
  place_pin -pin_name $PIN_NORTH_MIDDLE -layer $IO_VER_LAYER -location [list $middle $die_height] -force_to_die_boundary

  # Put the PHY pins on the south edge, receive west and transmit east, and the rest on the north edge
  set south_west [lmap port [get_ports $PINS_SOUTH_WEST] {get_full_name $port}]
  set south_east [lmap port [get_ports $PINS_SOUTH_EAST] {get_full_name $port}]
  set north {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $south_west && $name ni $south_east && $name ne $PIN_NORTH_MIDDLE} {
      lappend north $name
    }
  }
  set_io_pin_constraint -pin_names $south_west -region bottom:0-[expr {$die_width / 2.0}]
  set_io_pin_constraint -pin_names $south_east -region bottom:[expr {$die_width / 2.0}]-$die_width
  set_io_pin_constraint -pin_names $north -region top:*

} else {

  # Place the lanes in a row above the south edge
  set x $LANE_EDGE
  foreach inst $lanes {
    place_macro -macro_name [$inst getName] -location [list $x $LANE_SOUTH_OFFSET] -orientation R0 -exact
    set x [expr {$x + $lane_width + $LANE_CHANNEL}]
  }

  # Place the flow context SRAM at the north edge east of the fabric span, pins down toward the engines
  set fabric_east [expr {$middle + $FABRIC_SPAN / 2.0}]
  foreach inst $others {
    set height [microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list [expr {$fabric_east + $halo_x}] [expr {$core_uy - $height}]] -orientation R0 -exact
  }
  foreach inst $macros {
    $inst setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $LANE_HALO -halo_width_y $LANE_HALO

  # Make the south strip's rows again under each lane
  # cut_rows drops the two rows between the core edge and the lanes' halos, where the PHY port
  # buffers belong, so they are rebuilt under each lane with the site and orientation of the rows
  # that stay in the channels beside it. Each strip row runs from the end of the row west of it to
  # the start of the row east of it: a site left between them would get no filler cell.
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set strip_rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu [expr {$LANE_SOUTH_OFFSET - $LANE_HALO}]] && ![dict exists $strip_rows [$box yMin]]} {
      dict set strip_rows [$box yMin] [list [$row getSite] [$row getOrient]]
    }
  }
  set rebuilt 0
  foreach inst $lanes {
    set box [$inst getBBox]
    dict for {y row} $strip_rows {
      lassign $row site orient
      set low [$core xMin]
      set high [$core xMax]
      foreach other [[block] getRows] {
        set other_box [$other getBBox]
        if {[$other_box yMin] != $y} continue
        if {[$other_box xMax] <= [$box xMin] && [$other_box xMax] > $low} {
          set low [$other_box xMax]
        }
        if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] < $high} {
          set high [$other_box xMin]
        }
      }
      if {($high - $low) % $site_width} {
        error "flow: the strip under [$inst getName] at y [microns $y] is no whole number of sites"
      }
      odb::dbRow_create [block] STRIP_[incr rebuilt] $site $low $y $orient HORIZONTAL [expr {($high - $low) / $site_width}] $site_width
    }
  }
  puts "flow: $rebuilt south strip rows made again under the lanes"

  # Keep cells out of the channels beside the lanes
  # Logic placed in a channel wires up and down it to the band and crowds its vertical tracks. The
  # rows stay, so that their rails keep joining the grid.
  set lane_bottom [dbu [expr {$LANE_SOUTH_OFFSET - $LANE_HALO}]]
  set lane_top [expr {[[[lindex $lanes 0] getBBox] yMax] + [dbu $LANE_HALO]}]
  set edges [list [$core xMin]]
  foreach inst $lanes {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  foreach {low high} $edges {
    if {$high > $low} {
      odb::dbBlockage_create [block] $low $lane_bottom $high $lane_top
    }
  }
  puts "flow: [expr {[llength $edges] / 2}] channels beside the lanes kept free of cells"

  # Keep cells out of the SRAM's halo
  foreach inst $others {
    set box [$inst getBBox]
    odb::dbBlockage_create [block] [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
      [expr {[$box xMax] + [dbu $halo_x]}] [expr {min([$box yMax] + [dbu $halo_y], [$core yMax])}]
  }

  # Put each port that reaches a lane directly below or above that lane's own pin
  # A lane's scan pin under the fabric span and the controls beside it goes to the lane's part of
  # the north edge outside that span, so that the two sets of pins never meet.
  set fabric_west [expr {$middle - $FABRIC_SPAN / 2.0}]
  set span_west [expr {$fabric_west - 80.0 - 20.0}]
  set span_east [expr {$fabric_east + 20.0}]
  set placed {}
  foreach inst $lanes {
    set moved {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {$name in $placed || $name in $PINS_BESIDE_FABRIC} continue
        set box [$iterm getBBox]
        set x [expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]] / 0.42) * 0.42}]
        if {[string match scan_* $name]} {
          set y $die_height
          if {$x > $span_west && $x < $span_east} {
            lappend moved $name
            lappend placed $name
            continue
          }
        } elseif {[string match phy* $name] || [string match clk_rx* $name] || [string match clk_tx* $name]} {
          set y 0
        } else {
          continue
        }
        place_pin -pin_name $name -layer $IO_VER_LAYER -location [list $x $y] -force_to_die_boundary
        lappend placed $name
      }
    }
    if {[llength $moved]} {
      set lane_west [microns [[$inst getBBox] xMin]]
      set lane_east [microns [[$inst getBBox] xMax]]
      if {$span_west - $lane_west >= $lane_east - $span_east} {
        set region "$lane_west-$span_west"
      } else {
        set region "$span_east-$lane_east"
      }
      set_io_pin_constraint -pin_names $moved -region top:$region
      puts "flow: [llength $moved] scan ports of [$inst getName] moved clear of the fabric span, to $region um"
    }
  }
  puts "flow: [llength $placed] ports placed at their lanes' pins"

  # Put the fabric port at the middle of the north edge, the controls beside it and the register and timing ports on the west edge
  set_io_pin_constraint -pin_names [lmap port [get_ports $PINS_FABRIC_WEST] {get_full_name $port}] -region top:$fabric_west-$middle
  set_io_pin_constraint -pin_names [lmap port [get_ports $PINS_FABRIC_EAST] {get_full_name $port}] -region top:$middle-$fabric_east
  set_io_pin_constraint -pin_names [lmap port [get_ports $PINS_BESIDE_FABRIC] {get_full_name $port}] -region top:[expr {$fabric_west - 80}]-$fabric_west
  set band_bottom [expr {$LANE_SOUTH_OFFSET + [microns [[[lindex $lanes 0] getMaster] getHeight]] + 10}]
  set_io_pin_constraint -pin_names [lmap port [get_ports $PINS_WEST] {get_full_name $port}] -region left:$band_bottom-$die_height
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "flow: %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
set exclusions {}
foreach edge $IO_EXCLUDE {
  lappend exclusions -exclude $edge
}
place_pins -hor_layers $IO_HOR_LAYER -ver_layers $IO_VER_LAYER {*}$exclusions
check_macros

save_stage floorplan
