# Scan flop swap
source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build floorplan.odb]

# Scan twin of each flop, same drive and outputs
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_en [[block] findNet scan_en]
if {$scan_en eq "NULL"} {
  error "flow: no scan_en net"
}

# Replace each flop by its twin under the same name, and hold its scan enable on scan_en
# The pin sets differ, so the instance is made anew rather than swapped in place.
set count 0
set kept 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]

  # Leave reset synchronizers as plain flops: their reset request comes from a scan flop, whose
  # bits would clear them while a chain shifts, and test mode holds their outputs high anyway
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr count
}
puts "flow: $count flops swapped to scan flops, $kept reset synchronizer flops kept out of scan"

save_stage scan_swap
