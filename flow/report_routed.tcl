# Routed timing of one corner and mode
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
define_corners $corner
read_views
read_db [file join $build final.odb]
set report [file join $build timing_routed_$corner.rpt]
set spef [file join $build final_$corner.spef]

if {$mode eq "func"} {
  # Extract the wires and write the corner's parasitics
  # The constraints follow, so that the mean clock arrival is taken on extracted wires.
  extract_routed
  write_corner_spef $corner $spef
  read_spef $spef
  read_sdc [file join $root constraints $level.func.sdc]
  read_spef $spef

  # Report paths, slack and limits
  puts "flow: func mode at the $corner corner, extracted"
  report_checks -path_delay max -format end -group_path_count 10 -digits 3 > $report
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
  set channel [open $report a]
  puts $channel $limits
  close $channel
  puts "flow: [regexp -all {\(VIOLATED\)} $limits] pins over their slew, load or fanout limits"
  report_corner_slack $corner

  # Report insertion and skew of each clock
  # Derates are taken off first, so the spread of arrivals is the tree's own; the SRAM clock pins count.
  report_clock_skew -digits 3 >> $report
  unset_timing_derate
  report_clock_latency -digits 3 >> $report
  foreach clock $CTS_REPORT_CLOCKS {
    with_output_to_variable text {report_clock_latency -clock $clock -digits 4}
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest
    puts [format "flow: %s register mean %.3f ns, sinks from %.3f to %.3f ns, skew %.3f ns" \
      $clock [mean_clock_arrival $clock] $earliest $latest [expr {$latest - $earliest}]]
  }
} else {
  # Report the scan paths in shift mode on the functional session's parasitics
  # This session reads the partitions' shift-mode models, so the top's scan paths through the
  # lanes are timed as the lanes see them.
  read_spef $spef
  read_constraints [file join $root constraints $level.$mode.sdc]
  read_spef $spef
  puts "flow: $mode mode at the $corner corner, extracted"
  report_checks -path_delay max -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay max -group_path_count 1 -digits 3 >> $report
  report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
  report_corner_slack $corner
}
