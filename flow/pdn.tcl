# Power grid
source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build scan_swap.odb]

# Join cell, SRAM and partition supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Fail on a supply pin that no pattern reached
set unconnected {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "flow: [llength $unconnected] supply pins unconnected after global_connect, such as\n[join [lrange $unconnected 0 9] \n]"
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps, with TopMetal2 straps where the level has them
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYERS
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -offset $PDN_TM1_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {[info exists PDN_TM2_PITCH]} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $PDN_TM2_WIDTH -pitch $PDN_TM2_PITCH -offset $PDN_TM2_OFFSET
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Sort the macros by the layer of their supply pins
set srams {}
set partitions {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {$layer eq "Metal4" && [$master getName] ni $srams} {
      lappend srams [$master getName]
    }
    if {$layer eq "TopMetal1" && [$master getName] ni $partitions} {
      lappend partitions [$master getName]
    }
  }
}

# Metal5 straps across each SRAM's Metal4 supply pins
if {[llength $srams]} {
  define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {2 2 2 2}
  add_pdn_stripe -grid sram -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps where these cross
if {[llength $partitions]} {
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# Check that every supply net reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
