# Functional ECO on the routed lane
source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow $level.eco1.cfg.tcl]

# Options that the router adds to the ECO's repair, from a hook of the tool's own
set ::ECO_HOLD_ARGS {}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

set ::clock_tree_built 1
set corners {slow fast}
read_corner_views $corners
read_db $::env(ECO_START)
read_constraints [file join $root constraints $level.func.sdc]
source [file join $platform setRC.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_thread_count $ROUTE_THREADS

# Extract the released wires of each corner
proc extract_corners {tag} {
  extract_routed
  foreach corner $::corners {
    set spef [file join $::build eco_${tag}_$corner.spef]
    write_corner_spef $corner $spef
    read_spef -corner $corner $spef
  }
}
extract_corners start
report_corner_slack $corners

global_route -start_incremental
remove_fillers

# Record the placed cells, which stay where they are
set origins {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set origins [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Apply the plan
set touched {}
proc eco_net {name} {
  if {[[block] findNet $name] eq "NULL"} {
    odb::dbNet_create [block] $name
  }
}

proc eco_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "flow: no cell $master for $name"
  }
  # Brackets inside a name stand escaped in the database, as the netlist reader stores them
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create [block] $cell $name]
  if {$inst eq "NULL"} {
    error "flow: $name exists already"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr ::added_cells
}

proc eco_connect {name pin net} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "flow: no cell $name in the routed lane"
  }
  set iterm [$inst findITerm $pin]
  set target [[block] findNet $net]
  if {$target eq "NULL"} {
    error "flow: no net $net for $name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net} return
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $target
  dict set ::touched $net 1
}
set added_cells 0
source $::env(ECO_PLAN)
puts "flow: $added_cells cells added by the plan, [dict size $touched] nets touched"

# Remove the logic that no longer drives anything, round by round
# Registers, macros, physical cells and the clock tree's roots stay.
proc dead_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {df|dl[lh]|lgcp|antenna|fill|tap|decap} $name]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs && !$loads} {
      lappend found $inst
    }
  }
  return $found
}
set removed {}
set removed_names {}
while {[llength [set dead [dead_cells]]]} {
  foreach inst $dead {
    lappend removed [$inst getName]
    dict set removed_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "flow: [llength $removed] cells removed as dead"

# Drop nets left with no driver and no load, and the diodes on them
set idle {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set live 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      set live 1
    }
  }
  if {!$live} {
    lappend idle $net
  }
}
foreach net $idle {
  foreach iterm [$net getITerms] {
    lappend removed [[$iterm getInst] getName]
    dict set removed_names [[$iterm getInst] getName] 1
    odb::dbInst_destroy [$iterm getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set dropped [llength $idle]
puts "flow: $dropped nets dropped"

# Legalize the new cells around the kept ones, which are held
proc kept_cells {} {
  set cells {}
  foreach name [dict keys $::origins] {
    if {![dict exists $::removed_names $name]} {
      lappend cells [[block] findInst $name]
    }
  }
  return $cells
}

proc legalize {} {
  foreach inst $::kept {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $::kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  foreach inst $::kept {
    if {[$inst getLocation] ne [dict get $::origins [$inst getName]]} {
      lappend moved "[$inst getName] ([[$inst getMaster] getName], was [dict get $::masters [$inst getName]])"
    }
  }
  if {[llength $moved]} {
    error "flow: legalization moved [llength $moved] kept cells: [join [lrange $moved 0 9] {, }]"
  }
  puts "flow: [llength $::kept] kept cells where they were"
}
set kept [kept_cells]
set resized {}

# Pad the new cells, so that the rows around them keep room for their wires
proc pad_new_cells {} {
  set names {}
  foreach inst [[block] getInsts] {
    if {![dict exists $::origins [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend names [string map {[ \\[ ] \\] $ \\$} [$inst getName]]
    }
  }
  set_placement_padding -instances [get_cells $names] -left $::ECO_PADDING -right $::ECO_PADDING
}
pad_new_cells

# Place the new cells among the kept ones, which are held where they are: from the plan's spots,
# global placement shortens the new cones' wires, which the plan's mean of each cell's pins left
# long between a shared cone and its spread sinks
proc place_new_cells {} {
  foreach inst $::kept {
    $inst setPlacementStatus FIRM
  }
  global_placement -skip_initial_place -density $::PLACE_DENSITY
  foreach inst $::kept {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
legalize
save_stage eco_edit

# Repair the new logic and the paths through it
# A kept cell may be resized, and is then legalized with the new cells; the others stay put.
proc repair_new {} {
  repair_design -slew_margin $::ROUTED_SLEW_MARGIN -cap_margin $::ROUTED_SLEW_MARGIN
  repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN {*}$::ECO_HOLD_ARGS
  repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN
  report_corner_slack $::corners

  # Put back kept cells that the repair's own legalizing shifted, so that new cells make room
  set shifted 0
  foreach inst $::kept {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne [dict get $::masters $name]} {
      dict set ::resized $name 1
      continue
    }
    set origin [dict get $::origins $name]
    if {[$inst getLocation] ne $origin} {
      $inst setLocation {*}$origin
      incr shifted
    }
  }
  set ::kept [lmap inst $::kept {expr {[dict exists $::resized [$inst getName]] ? [continue] : $inst}}]
  pad_new_cells
  puts "flow: $shifted kept cells put back where they were after the repair, [dict size $::resized] resized in all"
  legalize
}

# Route the touched nets again, and every net of a new cell
proc route_changes {tag} {
  foreach inst [[block] getInsts] {
    if {[dict exists $::origins [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] 1
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "flow: $rerouted nets to route again"
  global_route -end_incremental
  filler_placement $::FILL_CELLS
  global_connect
  detailed_route -output_drc [file join $::build eco_${tag}_drc.rpt] -verbose 1
  check_antennas
}
repair_new
route_changes first

# Repair once more on the extracted wires of the new nets
extract_corners routed
report_corner_slack $corners
global_route -start_incremental
remove_fillers
set touched {}
repair_new
route_changes second

# Record what changed
set channel [open [file join $build eco_cells.txt] w]
puts $channel "# Cells of the release's routed lane removed by the ECO, written by flow/eco_lane.tcl"
foreach name [lsort $removed] {
  puts $channel "removed $name"
}
foreach name [lsort [dict keys $resized]] {
  puts $channel "resized $name"
}
close $channel
set added 0
foreach inst [[block] getInsts] {
  if {![dict exists $origins [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "flow: [llength $removed] cells removed, $added added, [dict size $resized] resized"

save_stage final
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# Report slack on the routed ECO
extract_corners final
report_corner_slack $corners
