# Output budgets against the lanes' registers

# Figures of the worst path to a port: slack, the capture clock's arrival, the reconvergence
# credit, the external delay and the port's clock, read from the timer's report
proc port_path {port side {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  with_output_to_variable text {report_checks -to [get_ports $port] -path_delay $side -digits 4 {*}$options}
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return {}
  }
  set networks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set capture [expr {[llength $networks] == 4 ? [lindex $networks 3] : 0.0}]
  set credit [expr {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value] ? $value : 0.0}]
  # The report gives the external delay with the sign that it takes in the required time
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> required
  set external [expr {-$required}]
  regexp {output port clocked by (\S+)\)} $text -> clock
  return [dict create slack $slack capture $capture credit $credit external $external clock $clock]
}

# Mean clk_core arrival of the design's registers, the level's own and the partitions', each
# partition's being its pin's arrival and the latency of its views
proc design_core_arrival {corner} {
  uplevel #0 [list source [file join $::LANE_VIEWS ${::LANE}_core_latency.tcl]]
  set name [string toupper $::LANE]_CORE
  set pins [block_pins clk_core]
  set arrivals [lmap iterm $pins {pin_arrival [[$iterm getInst] getName]/clk_core clk_core $corner}]
  set lane_registers [expr {[llength $pins] * [set ::${name}_REGISTERS]}]
  set lanes [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [set ::${name}_LATENCY]}]
  set own_registers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" [all_registers -clock clk_core -edge_triggered]]]
  set own [mean_clock_arrival clk_core $corner]
  set mean [expr {($lane_registers * $lanes + $own_registers * $own) / ($lane_registers + $own_registers)}]
  puts [format "flow: clk_core reaches %d registers of the lanes at %.3f ns and %d of the level at %.3f ns on average, %.3f ns in all" \
    $lane_registers $lanes $own_registers $own $mean]
  return $mean
}

# Functional setup slack of an output at the slow corner as flat timing reads it
# The constraints time a clk_core output against a register of the level, which at the top shares
# most of its tree with the launching register: the reconvergence credit (up to 0.38 ns) and the
# reference's arrival are replaced by the design's registers' mean arrival, early-derated, with no
# credit. Outputs of other clocks lose the credit alone.
proc functional_output_slack {port mean} {
  set path [port_path $port max]
  if {![dict size $path]} {
    return ""
  }
  set slack [expr {[dict get $path slack] - [dict get $path credit]}]
  if {[dict get $path clock] eq "clk_core"} {
    set slack [expr {$slack + $::FUNC_EARLY_DERATE * $mean - [dict get $path capture]}]
  }
  return $slack
}
