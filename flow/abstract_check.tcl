# Lane abstract in an empty outline
source [file join [file dirname [info script]] setup.tcl]

set views [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : [file join $root build $level views]}]
foreach lef [list $TECH_LEF $SC_LEF [file join $views $level.lef]] {
  read_lef $lef
}

# Build a block that holds one lane, each signal pin on a port of its own
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  error "abstract: no macro $level in [file join $views $level.lef]"
}
set chip [odb::dbChip_create $db]
set fit [odb::dbBlock_create $chip ${level}_fit]
set inst [odb::dbInst_create $fit $master u_$level]
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set net [odb::dbNet_create $fit $name]
  if {[$mterm getSigType] in {POWER GROUND}} {
    $net setSpecial
    $net setSigType [$mterm getSigType]
    [$inst findITerm $name] connect $net
    continue
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net
  incr signals
}
puts "abstract: $signals signal pins of $level"

# Place the lane in an outline 150 um larger on every side, with the ports on the outline
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set margin 150.0
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
source [file join $platform make_tracks.tcl]
place_macro -macro_name u_$level -location [list $margin $margin] -orientation R0 -exact
place_pins -hor_layers $IO_HOR_LAYER -ver_layers $IO_VER_LAYER

# Route every port to its lane pin on the layers that the top uses
set_routing_layers -signal Metal2-TopMetal1
set_thread_count 4
global_route
detailed_route -output_drc [file join $build abstract_drc.rpt] -verbose 0

# Count the violations and the nets left open
set violations 0
if {[file exists [file join $build abstract_drc.rpt]]} {
  set channel [open [file join $build abstract_drc.rpt]]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set open 0
foreach net [$fit getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    puts "abstract: [$net getName] has no wire"
  }
}
puts "abstract: $violations routing violations, $open of $signals nets without a wire"
if {$violations || $open} {
  error "abstract: the lane's abstract does not route cleanly in an empty outline"
}
puts "abstract: pass"
