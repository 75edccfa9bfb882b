# Placed netlist for equivalence
source [file join [file dirname [info script]] .. flow setup.tcl]

read_views
read_db [file join $build place_detail.odb]
set out $::env(EQUIV_OUT)

# Write the whole netlist, then a copy without the scan outputs
write_verilog [file join $out $level.placed.v]
set removed 0
foreach bterm [[block] getBTerms] {
  if {[string match $::env(EQUIV_REMOVE_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equiv: no port matches $::env(EQUIV_REMOVE_PORTS)"
}
write_verilog [file join $out $level.v]
puts "equiv: wrote $level.v without $removed scan output bits"
