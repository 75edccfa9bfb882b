# Timing report of a placed stage in one mode
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
read_views
read_db [file join $build place_detail.odb]
read_constraints [file join $root constraints $level.$mode.sdc]
source [file join $platform setRC.tcl]
estimate_parasitics -placement

set report [file join $build timing_$mode.rpt]
puts "flow: $mode mode at the slow corner"

# Fail on unconstrained endpoints, unclocked registers, loops and the other setup findings
set setup_report [file join $build check_setup_$mode.rpt]
check_setup -verbose > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  error "flow: check_setup in $mode mode:\n[join [lrange [split $findings \n] 0 19] \n]"
}
puts "flow: check_setup clean in $mode mode"

report_checks -path_delay max -format end -group_path_count 10 -digits 3 > $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
