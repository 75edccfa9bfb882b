# Top level, functional mode

# Core clock
create_clock -name clk_core -period 8.138 [get_ports clk_core]
set_clock_uncertainty -setup 0.244 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register clock, half the core rate with rising edges aligned, timed with clk_core as one family
create_clock -name clk_cfg -period 16.276 -waveform {0 8.138} [get_ports clk_cfg]
set_clock_uncertainty -setup 0.488 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# PHY clocks, one receive and one transmit clock for each lane
foreach lane {0 1 2 3} {
  create_clock -name clk_rx$lane -period 8.138 [get_ports clk_rx$lane]
  create_clock -name clk_tx$lane -period 8.138 [get_ports clk_tx$lane]
}
set_clock_uncertainty -setup 0.244 [get_clocks {clk_rx* clk_tx*}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_rx* clk_tx*}]

# Test controls
# Functional operation: the clock muxes pass the functional clocks and the scan flops take their data inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: the scan enable is low, which also leaves the lanes' clock gates to their sequencers.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the tester holds the scan clock low, and no mux passes it.
set_case_analysis 0 [get_ports clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Fabric port, AXI4-Stream each way
set fabric_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set fabric_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core_clock -max 5.3 $fabric_inputs
set_input_delay {*}$core_clock -min 0.0 $fabric_inputs
set_output_delay {*}$core_clock -max 5.3 $fabric_outputs
set_output_delay {*}$core_clock -min 0.0 $fabric_outputs

# Timing unit
set_input_delay {*}$core_clock -max 4.1 [get_ports tu_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports tu_*]

# AXI4-Lite register port
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max 7.3 $register_inputs
set_input_delay {*}$cfg_clock -min 0.0 $register_inputs
set_output_delay {*}$cfg_clock -max 7.3 $register_outputs
set_output_delay {*}$cfg_clock -min 0.0 $register_outputs

# PHY ports, counted from the clock at the pin
foreach lane {0 1 2 3} {
  set_input_delay -clock clk_rx$lane -max 3.3 [get_ports "phy${lane}_rx_*"]
  set_input_delay -clock clk_rx$lane -min 0.0 [get_ports "phy${lane}_rx_*"]
  set_output_delay -clock clk_tx$lane -max 3.3 [get_ports "phy${lane}_tx_*"]
  set_output_delay -clock clk_tx$lane -min 0.0 [get_ports "phy${lane}_tx_*"]
}

# Scan ports, on the clock of their chain's domain
# In functional mode they carry no test data and the tester samples them only while shifting, so
# they get 2.0 ns outside, the delay of a pin wired straight to the tester.
set scan_budget 2.0
# Lane n chain k is index 19n+k (core 0-11, rx 12-15, tx 16-18); 76-90 are the top's core chains and 91 its cfg chain.
foreach lane {0 1 2 3} {
  set rx_clock [at_mean_arrival clk_rx$lane]
  set tx_clock [at_mean_arrival clk_tx$lane]
  for {set chain 0} {$chain < 19} {incr chain} {
    set index [expr {19 * $lane + $chain}]
    if {$chain < 12} {
      set clock $core_clock
    } elseif {$chain < 16} {
      set clock $rx_clock
    } else {
      set clock $tx_clock
    }
    set_input_delay {*}$clock -max $scan_budget [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$clock -max $scan_budget [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$index\]"]
  }
}
for {set index 76} {$index < 92} {incr index} {
  if {$index < 91} {
    set clock $core_clock
  } else {
    set clock $cfg_clock
  }
  set_input_delay {*}$clock -max $scan_budget [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$clock -max $scan_budget [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$index\]"]
}

# Asynchronous inputs
# The reset and loss of lock are timed from clk_core only to give their paths a start; the bounds below replace that timing.
set_input_delay 0.0 -clock clk_core [get_ports {rst_n phy*_los}]
# rst_n reaches only the asynchronous pins of reset synchronizers, so it is bounded to one core period instead of a clock edge.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]
# The bound stands in for timing against a clock, so there is no hold check to keep.
set_false_path -hold -from [get_ports rst_n]
# Loss of lock reaches only each lane's reset and bit synchronizers, so it is bounded like rst_n.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports phy*_los]
# Loss of lock is asynchronous to every clock, so no hold relation exists.
set_false_path -hold -from [get_ports phy*_los]
