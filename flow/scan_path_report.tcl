# clk_scan arrivals along the top's path and at the lane pins, slow and fast corners
# Reads the routed top (final.odb and the final parasitics of both corners) in shift mode with
# derates off, and prints the arrival at each cell from the clk_scan port buffer through the
# chain ahead of clk_core's clock mux, at the mux, at trunk cells, the mean of 200 of the mux's
# registers, and at each lane's clk_scan pin, with the slow-to-fast ratio of each arrival.
set ::env(FLOW_MODE) shift
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set corners {slow fast}
read_corner_views $corners
read_db [file join $build final.odb]
read_constraints [file join $root constraints $level.shift.sdc]
foreach c $corners { read_spef -corner $c [file join $build final_$c.spef] }
unset_timing_derate
proc arr {pin c} {
  with_output_to_variable text {report_arrival -scene $c -digits 4 $pin}
  if {[regexp {\(clk_scan \^\) [rf] (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> e l]} { return [expr {($e+$l)/2}] }
  return "?"
}
set mux [[block] findInst u_core_clock_mux.u_mux]
set pins {}
# walk back from mux A1 to the port
set net [[$mux findITerm A1] getNet]
set back {}
while {1} {
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
  if {$drv eq ""} break
  set inst [$drv getInst]
  set back [linsert $back 0 "[$inst getName]/[[$drv getMTerm] getName] [[$inst getMaster] getName]"]
  set in [$inst findITerm A]
  if {$in eq "NULL"} break
  set net [$in getNet]
}
foreach item $back { lassign $item p m; set s [arr $p slow]; set f [arr $p fast]; puts [format "path %-40s %-22s %s %s %s" $p $m $s $f [expr {$s ne "?" && $f ne "?" && $f > 0 ? [format %.2f [expr {$s/$f}]] : ""}]] }
foreach p {u_core_clock_mux.u_mux/X} { puts "path $p [arr $p slow] [arr $p fast]" }
# forward: trunk root, a tap, flops
foreach inst [[block] getInsts] {
  set n [$inst getName]
  if {[string match clk_core_trunk_root* $n] || [string match clk_core_trunk_ww* $n] || [string match clk_core_tap0_delay* $n]} {
    set p $n/X; puts [format "tree %-40s %s %s %s" $p [arr $p slow] [arr $p fast] [[$inst getMaster] getName]]
  }
}
set fl [sample_pins [mux_flops $mux] 200]
set ss 0; set ff 0
foreach p $fl { set ss [expr {$ss + [arr $p slow]}]; set ff [expr {$ff + [arr $p fast]}] }
puts [format "flops mean %.3f %.3f" [expr {$ss/[llength $fl]}] [expr {$ff/[llength $fl]}]]
foreach it [block_pins clk_scan] { set p [[$it getInst] getName]/clk_scan; puts "lanepin $p [arr $p slow] [arr $p fast]" }
# Each lane pin's way back to the port
foreach it [block_pins clk_scan] {
  set net [$it getNet]
  puts "lane [[$it getInst] getName]"
  while {1} {
    set drv ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set drv $other } }
    if {$drv eq ""} break
    set inst [$drv getInst]
    set p [$inst getName]/[[$drv getMTerm] getName]
    lassign [$inst getLocation] x y
    set s [arr $p slow]; set f [arr $p fast]
    puts [format "  back %-36s %-16s %7.1f %7.1f %s %s fanout %d" $p [[$inst getMaster] getName] [microns $x] [microns $y] $s $f [expr {[llength [$net getITerms]] - 1}]]
    set in [$inst findITerm A]
    if {$in eq "NULL"} break
    set net [$in getNet]
  }
}
