# Sanetsch-RDD scan constraints

source /opt/signoff/sdc.tcl

set shift_period 40.0
set max_crossing 8.47

# Test clock for both domains
# with test_mode at 1 the clock mux feeds core_clk to the link domain, so shift and capture are timed on one clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Pixel clock, forwarded from the test clock
create_generated_clock -name pix_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Select the test clock
# test_mode is 1 for scan test; scan_en stays a timed input so that shift and capture cycles are both checked
set_case_analysis 1 [get_ports test_mode]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Set board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 5.0 [all_outputs]

# Time the scan ports
set test_outside [list -clock core_clk -reference_pin [get_ports core_clk]]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$test_outside -max 20.0 $scan_inputs
set_input_delay {*}$test_outside -min 4.0 $scan_inputs
set_output_delay {*}$test_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0.0 [get_ports {scan_out[*]}]

# Budget the functional ports against the test clock
set data_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$test_outside -max [expr {0.50 * $shift_period}] $data_inputs
set_input_delay {*}$test_outside -min [expr {0.10 * $shift_period}] $data_inputs
set core_outputs [get_ports {status_error mbist_done mbist_fail rx_afull}]
set_output_delay {*}$test_outside -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$test_outside -min 0.0 $core_outputs
set pix_outputs [get_ports {pix_valid pix_sot pix_data[*]}]
set_output_delay -clock pix_clk -max [expr {0.50 * $shift_period}] $pix_outputs
set_output_delay -clock pix_clk -min 0.0 $pix_outputs

# Release static status outputs
# status_error, mbist_done, mbist_fail and rx_afull are read by the tester after capture, not in the cycle they change
set_false_path -to [get_ports {status_error mbist_done mbist_fail rx_afull}]

# Bound the asynchronous inputs
# the reset pins reach the flip-flops directly in scan test and are held steady around each capture
set async_inputs [get_ports {core_rst_n link_rst_n mbist_start}]
set_max_delay $max_crossing -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
