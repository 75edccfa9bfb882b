# Global route
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage [expr {[info exists ROUTE_GLOBAL_FROM] ? $ROUTE_GLOBAL_FROM : "cts"}] $corners
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Put the signal tracks on the cells' pin grid
# The platform's tracks miss it, which slows detailed routing: pins lie on 0.48 um columns and
# 0.42 um rows counted from the core's corner.
set core [[block] getCoreArea]
foreach layer_name [routing_layers {*}$TRACK_LAYERS] {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer_name -x_pitch $TRACK_X_PITCH -y_pitch $TRACK_Y_PITCH \
    -x_offset [expr {fmod([microns [$core xMin]], $TRACK_X_PITCH)}] \
    -y_offset [expr {fmod([microns [$core yMin]], $TRACK_Y_PITCH)}]
}

# Keep Metal1 off the SRAMs' pin edges
# The router ran a 0.16 um Metal1 wire along a jitter buffer's pin edge, 0.19 um from the macro's
# own Metal1, and the kit's deck wants 0.22 um beside a line wider than 0.15 um (M1.e), a rule
# that the technology LEF does not carry. The pins are on Metal2 and above, so a Metal1 strip
# over each pin edge costs no access. The top's flow context SRAM is left as it was: its routed
# top passed the deck, and a strip there moved the top's tree to a worse layout.
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
foreach inst [[block] getInsts] {
  if {$FLOORPLAN_KIND ne "partition" || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set edge [$box yMax]
  } else {
    set edge [$box yMin]
  }
  odb::dbObstruction_create [block] $metal1 [$box xMin] [expr {$edge - [dbu 0.6]}] [$box xMax] [expr {$edge + [dbu 0.6]}]
}

# Protect the partitions' pins with antenna diodes
# A partition's abstract states no antenna values, so a net across its edge can break the rule in
# the GDS while check_antennas passes. A diode goes beside each partition input and beside each
# gate that a partition output drives, placed roughly and then legalized.
proc partition_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "POWER" &&
          [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] eq "TopMetal1"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster $::ANTENNA_CELL]
  set name partition_diode_[incr ::diode_count]
  set diode [odb::dbInst_create [block] $master $name]
  set core [[block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set diode_count 0
foreach inst [partition_insts] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - [dbu 6.0]}]
    } else {
      set y [expr {[$box yMax] + [dbu 3.0]}]
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $x $y
      continue
    }
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      add_diode $net $sink_x $sink_y
    }
  }
}
if {$diode_count} {
  global_connect
  detailed_placement
  check_placement -verbose
}
puts "flow: $diode_count antenna diodes at the partitions' pins"

# Keep capacity in hand on the crowded lower layers
foreach {layer_name adjustment} $ROUTE_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# Route
set congestion [file join $build congestion.rpt]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_corner_slack $corners

# Repair what the routes cost
repair_timing -setup -setup_margin $REPAIR_SETUP_MARGIN
repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion

# Repair antennas with diodes
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
check_placement -verbose
check_antennas

# Report slack and clocks on the routes
estimate_parasitics -global_routing
foreach clock $CTS_REPORT_CLOCKS {
  foreach corner $corners {
    puts [format "flow: %s at %s, register mean %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

save_stage route_global
