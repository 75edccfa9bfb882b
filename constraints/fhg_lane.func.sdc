# Lane partition, functional mode

# Core clock
create_clock -name clk_core -period 8.138 [get_ports clk_core]
set_clock_uncertainty -setup 0.244 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# PHY receive clock
create_clock -name clk_rx -period 8.138 [get_ports clk_rx]
set_clock_uncertainty -setup 0.244 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

# PHY transmit clock
create_clock -name clk_tx -period 8.138 [get_ports clk_tx]
set_clock_uncertainty -setup 0.244 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tx]

# Test controls
# Functional operation: the clock muxes pass the functional clocks and the scan flops take their data inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: the scan enable is low, which also leaves the clock gate to its sequencer enable.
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

# Core ports on the north edge
set core_inputs [get_ports {lane_en lt_* ul_ready dl_valid dl_data* dl_keep* dl_last dl_axc* dl_time* reg_req reg_write reg_addr* reg_wdata*}]
set core_outputs [get_ports {ul_valid ul_data* ul_keep* ul_last ul_axc* ul_time* ul_first dl_ready lane_link_up lane_running lane_los reg_ack reg_rdata*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4.883 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 4.883 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# PHY receive, counted from the clock at the pin
set_input_delay -clock clk_rx -max 3.3 [get_ports {phy_rx_data* phy_rx_k}]
set_input_delay -clock clk_rx -min 0.0 [get_ports {phy_rx_data* phy_rx_k}]

# PHY transmit, counted from the clock at the pin
set_output_delay -clock clk_tx -max 3.3 [get_ports {phy_tx_data* phy_tx_k}]
set_output_delay -clock clk_tx -min 0.0 [get_ports {phy_tx_data* phy_tx_k}]

# Scan ports on the north edge, on the clock of each chain's domain (core 0-11, rx 12-15, tx 16-18)
# In functional mode they carry no test data and the tester samples them only while shifting, so
# they get 2.0 ns outside, the delay of a pin wired straight to the tester, not the stream budget.
set scan_budget 2.0
set rx_clock [at_mean_arrival clk_rx]
set tx_clock [at_mean_arrival clk_tx]
for {set chain 0} {$chain < 19} {incr chain} {
  if {$chain < 12} {
    set clock $core_clock
  } elseif {$chain < 16} {
    set clock $rx_clock
  } else {
    set clock $tx_clock
  }
  set_input_delay {*}$clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous inputs
# The reset and loss of lock are timed from clk_core only to give their paths a start; the bounds below replace that timing.
set_input_delay 0.0 -clock clk_core [get_ports {rst_n phy_los}]
# rst_n reaches only the asynchronous pins of reset synchronizers, so it is bounded to one core period instead of a clock edge.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]
# The bound stands in for timing against a clock, so there is no hold check to keep.
set_false_path -hold -from [get_ports rst_n]
# phy_los reaches only reset synchronizers and a bit synchronizer, so it is bounded like rst_n.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports phy_los]
# phy_los is asynchronous to every lane clock, so no hold relation exists.
set_false_path -hold -from [get_ports phy_los]

# Receive to core
# The rx frame count crosses in Gray code and link state through synchronizers: only the spread between bits matters.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# clk_rx is asynchronous to clk_core, so the hold check has no meaning on this crossing.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Core to receive
# Mapping-table values are static while the rx side runs, and resets enter it through synchronizers.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# clk_core is asynchronous to clk_rx, so the hold check has no meaning on this crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Transmit to core
# The play slot crosses in a Gray code that is cyclic over 68 values: only the spread between bits matters.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# clk_tx is asynchronous to clk_core, so the hold check has no meaning on this crossing.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Core to transmit
# The hyperframe tick crosses as a synchronized toggle with a snapshot held stable, and mapping-table values are static while tx runs.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# clk_core is asynchronous to clk_tx, so the hold check has no meaning on this crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
