# Top level, scan shift mode

# Scan clock
create_clock -name clk_scan -period 32.552 [get_ports clk_scan]
set_clock_uncertainty -setup 0.977 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test controls
# Shift: every clock mux selects clk_scan and the reset synchronizers hold their domains out of reset.
set_case_analysis 1 [get_ports test_mode]
# Shift: the scan flops take the chain input, and the lanes' clock gates are forced open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the functional clocks are held low, and no mux passes them.
set_case_analysis 0 [get_ports {clk_core clk_cfg clk_rx* clk_tx*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

source /opt/signoff/sdc.tcl

# Every data port, a quarter of the scan period outside
set shift_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* tu_* phy*_rx_* phy*_los scan_in*}]
set shift_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* s_axil_* phy*_tx_* scan_out*}]
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 8.138 $shift_inputs
set_input_delay {*}$scan_clock -min 0.0 $shift_inputs
set_output_delay {*}$scan_clock -max 8.138 $shift_outputs
set_output_delay {*}$scan_clock -min 0.0 $shift_outputs

# Asynchronous reset
# rst_n is timed from clk_scan only to give its paths a start; the bound below replaces that timing.
set_input_delay 0.0 -clock clk_scan [get_ports rst_n]
# rst_n reaches only the asynchronous pins of reset synchronizers, so it is bounded to a core period instead of a clock edge.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]
# The bound stands in for timing against a clock, so there is no hold check to keep.
set_false_path -hold -from [get_ports rst_n]
