# Scan chain stitching
source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build place.odb]

set db [ord::get_db]
set row_height [dbu 3.78]

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm label} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $label]
    $iterm connect $net
  }
  return $net
}

# Net of a port, made if the port is not connected
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a net, in place of the constant that the RTL ties it to
proc drive_port {bterm net} {
  set old [$bterm getNet]
  set driver "NULL"
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    remove_undriven_ties $tie
    return
  }
  if {$driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
  $bterm disconnect
  if {$old ne "NULL"} {
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# Remove a tie cell whose net has no load left
proc remove_undriven_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Collect the scan flops of each domain, by the clock port that reaches them
set flops {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [root_port [$inst findITerm CLK]]
  dict lappend flops $clock $inst
}
foreach clock [dict keys $flops] {
  if {![dict exists $SCAN_DOMAINS $clock]} {
    error "flow: [llength [dict get $flops $clock]] scan flops on '$clock', which has no chain"
  }
}

# Order a domain's flops along the rows, one row west to east and the next east to west
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $::row_height}]
    set x [$box xMin]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut each domain into its chains and stitch them
set record [open [file join $build scan_chains.txt] w]
dict for {clock chains} $SCAN_DOMAINS {
  if {![dict exists $flops $clock]} {
    error "flow: no scan flops on $clock"
  }
  set ordered [serpentine [dict get $flops $clock]]
  set total [llength $ordered]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set end [expr {($total * ($index + 1)) / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Move a synchronizer's first stage away from the chain's end
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![string match $SCAN_SYNC_FIRST_STAGE [[lindex $members $i] getName]]} break
    }
    if {$i < 0} {
      error "flow: chain $chain holds only synchronizer first stages"
    }
    if {$i != $last} {
      set keep [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $keep
    }

    # Connect scan_in, each flop's output to the next one's scan input, and scan_out
    set previous [port_net [[block] findBTerm "scan_in\[$chain\]"]]
    set position 0
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net [$inst findITerm Q] "scan_chain_${chain}_$position"]
      incr position
    }
    drive_port [[block] findBTerm "scan_out\[$chain\]"] $previous

    set length [llength $members]
    puts "flow: chain $chain on $clock, $length flops, ends at [[lindex $members end] getName]"
    puts $record "chain $chain clock $clock length $length first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    if {$length > $SCAN_MAX_LENGTH} {
      puts "flow: warning: chain $chain is $length flops long, over $SCAN_MAX_LENGTH"
    }
  }
}
close $record

save_stage scan_stitch
