# Detailed placement
source [file join [file dirname [info script]] setup.tcl]

open_stage scan_stitch
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Repair slew, capacitance and fanout, the scan nets included
estimate_parasitics -placement

# Buffers on the constant nets, from the tie cells through every buffer they drive
proc constant_buffers {} {
  set names {}
  set nets {}
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $names
}

# Where the level keeps repair off the tie nets, first take out the buffers on the constant nets
# Timing-driven global placement strung about 1,400 buffers on the top's constant nets from two
# tie cells, and the timer, which gives a constant net no slew, left them long: two SRAM bit-mask
# pins at the end of such chains broke their slew limit in sign-off. The tie cells below then
# stand beside each constant input.
if {$TIE_NETS_DONT_TOUCH} {
  set names [constant_buffers]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "flow: [llength $names] buffers taken off the constant nets"
}

# Give every constant input its own tie cell beside it, so that no tie net fans out to a whole SRAM bus
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
global_connect

# Keep repair off the tie nets where the level asks for it: the top's repair had strung up to 19
# buffers on single tie nets, which slowed an SRAM bit-mask pin past its slew limit
if {$TIE_NETS_DONT_TOUCH} {
  set tie_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_tie*"] -filter "direction == output"]]
  set_dont_touch $tie_nets
  puts "flow: [llength $tie_nets] tie nets kept from repair"
}

repair_design

# Repair setup on the placed wires, so that long nets across the die get buffers before the tree
repair_timing -setup -setup_margin 0.0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

save_stage place_detail
write_def [file join $build placed.def]

# Report timing at the slow corner, functional mode
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
