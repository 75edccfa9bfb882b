# Partition views for the top: abstract and timing model of one corner
source [file join [file dirname [info script]] setup.tcl]

set views [file join $build views]
file mkdir $views
set ::clock_tree_built 1
read_views
read_db [file join $build final.odb]
set spef [file join $build final_$corner.spef]
read_spef $spef

# Read the constraints of the mode without port drivers, which the model would count into every arc
set source [open [file join $root constraints $level.$mode.sdc]]
set text [read $source]
close $source
set sdc [file join $views $level.$mode.model.sdc]
set target [open $sdc w]
puts -nonewline $target [regsub -all -line {^set_driving_cell .*$} $text {}]
close $target
read_sdc $sdc
read_spef $spef

# Write the timing model of this mode and corner
# The functional model keeps the plain name, which the top's sign-off configuration reads.
set model [expr {$mode eq "func" ? $level : "${level}_$mode"}]
write_timing_model -library_name ${model}_$corner -cell_name $level [file join $views ${model}_$corner.lib]
puts "flow: wrote ${model}_$corner.lib"

# Write the scan clock's mean latency to the registers, from the pin, for the top's shift balance:
# the slow corner's as <LEVEL>_SCAN_LATENCY, the fast corner's as <LEVEL>_SCAN_LATENCY_FAST
if {$corner in {slow fast} && $mode eq "shift"} {
  set latency [mean_clock_arrival clk_scan]
  set suffix [expr {$corner eq "slow" ? "" : "_fast"}]
  set name [string toupper $level]_SCAN_LATENCY[string toupper $suffix]
  set channel [open [file join $views ${level}_shift_latency$suffix.tcl] w]
  puts $channel "# Mean clk_scan latency from the pin to the registers, $corner corner, written by flow/views.tcl"
  puts $channel [format "set %s %.3f" $name $latency]
  close $channel
  puts [format "flow: clk_scan reaches the registers %.3f ns after the pin at the %s corner" $latency $corner]
}

# Write clk_core's mean latency to the registers at the slow corner, from the pin, and their
# count, as <LEVEL>_CORE_LATENCY and <LEVEL>_CORE_REGISTERS: the top's output budgets take the
# reference of functional port budgets over the whole design from them
if {$corner eq "slow" && $mode eq "func"} {
  set latency [mean_clock_arrival clk_core]
  set flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" [all_registers -clock clk_core -edge_triggered]]]
  set name [string toupper $level]_CORE
  set channel [open [file join $views ${level}_core_latency.tcl] w]
  puts $channel "# Mean clk_core latency from the pin to the registers, slow corner, and their count, written by flow/views.tcl"
  puts $channel [format "set %s_LATENCY %.3f" $name $latency]
  puts $channel [format "set %s_REGISTERS %d" $name $flops]
  close $channel
  puts [format "flow: clk_core reaches %d registers %.3f ns after the pin at the slow corner" $flops $latency]
}

# Write the abstract once, with the slow corner
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
  puts "flow: wrote $level.lef"
}
