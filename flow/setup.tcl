# Flow setup shared by the stages

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform $::env(PLATFORM_DIR)

# Cell views of the corner, slow unless FLOW_CORNER names another
# The cells and technology are read from the platform, as sign-off reads them; the SRAMs from the kit.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set STDCELL_CORNER [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set SRAM_CORNER [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set TECH_LEF $platform/lef/sg13g2_tech.lef
set SC_LEF $platform/lef/sg13g2_stdcell.lef
set LIB_FILES [list $platform/lib/sg13g2_stdcell_$STDCELL_CORNER.lib]
set ADDITIONAL_LEFS {}
set ADDITIONAL_LIBS {}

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

# Open a stage's checkpoint with the functional constraints and wire values
proc open_stage {stage} {
  read_views
  read_db [file join $::build $stage.odb]
  read_sdc [file join $::root constraints $::level.func.sdc]
  source [file join $::platform setRC.tcl]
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
