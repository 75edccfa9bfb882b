# Timing report of a placed stage in one mode
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
read_views
read_db [file join $build place_detail.odb]
read_sdc [file join $root constraints $level.$mode.sdc]
source [file join $platform setRC.tcl]
estimate_parasitics -placement

set report [file join $build timing_$mode.rpt]
puts "flow: $mode mode at the slow corner"
check_setup -verbose > [file join $build check_setup_$mode.rpt]
report_checks -path_delay max -format end -group_path_count 10 -digits 3 > $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
