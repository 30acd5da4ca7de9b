# Sanetsch-RDD functional constraints

source /opt/signoff/sdc.tcl

set core_period 8.47
set link_period 10.0

# Core clock
create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clock, forwarded by the host with the receive data
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Link clock behind the test clock mux, which passes rx_clk while test_mode is 0
set link_mux_output [get_pins u_core.u_clock_reset.u_link_clock_mux.u_cell/X]
create_generated_clock -name link_clk -source [get_ports rx_clk] -master_clock rx_clk -divide_by 1 $link_mux_output
set_clock_uncertainty -setup 0.30 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Pixel clock, the inverted link clock forwarded on its own pad
create_generated_clock -name pix_clk -source $link_mux_output -master_clock link_clk -divide_by 1 -invert [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Select the functional clocks
# test_mode is 0 in functional operation, so the link domain runs on rx_clk
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside scan test, which also holds every clock gate's test enable low;
# the flow leaves it free (SANETSCH_FLOW_SCAN set) so that shift paths get buffered and hold-repaired
if {![info exists ::env(SANETSCH_FLOW_SCAN)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Set board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 5.0 [all_outputs]

# Time the receive port against rx_clk at the pins
# In the flow (SANETSCH_FLOW_SCAN set) the port budgets name only their clock,
# without -reference_pin: the reference is the clock's own source port, whose
# arrival is zero, so the budgets are the same. The flow writes the
# constraints out after each stage and the timer dropped every path from an
# input whose delay it read back with both -add_delay and -reference_pin, so
# repair never saw the scan_in and receive hold misses of r05-freeze; and
# with -reference_pin delays sourced again after the tree, the timer kept or
# dropped the paths from scan_in and scan_en from one run to the next on the
# same database (setup from -0.319 to -0.355 ns and hold from -0.803 to
# -1.701 ns before repair, four runs of the tree stage on r18's placement),
# so the repair after the tree, and every stage after it, differed between
# runs.
set rx_inputs [get_ports {rx_valid rx_data[*]}]
if {[info exists ::env(SANETSCH_FLOW_SCAN)]} {
  set rx_pin_edge [list -clock rx_clk]
} else {
  set rx_pin_edge [list -clock rx_clk -reference_pin [get_ports rx_clk]]
}
set_input_delay {*}$rx_pin_edge -max 4.5 $rx_inputs
set_input_delay {*}$rx_pin_edge -min 1.0 $rx_inputs

# Time the pixel port against pix_clk at the pin
set pix_outputs [get_ports {pix_valid pix_sot pix_data[*]}]
set_output_delay -clock pix_clk -max 4.0 $pix_outputs
set_output_delay -clock pix_clk -min -1.0 $pix_outputs

# Budget the other ports against the clock edge at its pin, as the pads take it
if {[info exists ::env(SANETSCH_FLOW_SCAN)]} {
  set core_outside [list -clock core_clk]
} else {
  set core_outside [list -clock core_clk -reference_pin [get_ports core_clk]]
}
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min [expr {0.10 * $core_period}] [get_ports {scan_in[*]}]

# Budget the core outputs
set core_outputs [get_ports {scan_out[*] status_error mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Budget the receive flow control output
set link_outside $rx_pin_edge
set_output_delay {*}$link_outside -max [expr {0.50 * $link_period}] [get_ports rx_afull]
set_output_delay {*}$link_outside -min 0.0 [get_ports rx_afull]

# In the flow only, time scan_en from the core clock pad
# With scan_en free and untimed, repair buffered its 5,300 loads as a chain
# of small buffers that took about 15 ns; a budget within the core period
# makes repair build a tree. The minimum is the shift budget's 4 ns, so that
# hold repair adds nothing to the tree. Sign-off holds scan_en at 0 here and
# times it in shift mode.
if {[info exists ::env(SANETSCH_FLOW_SCAN)]} {
  set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 4.0 [get_ports scan_en]
}

# In the flow only, hold data nets to a tighter slew and the kit's fanout
# Single small gates drove 250 to 300 fF over 400 to 800 um in r05-freeze
# and cost up to 3.6 ns at the slow corner, within the Liberty limit of
# 2.5 ns. Sign-off keeps the Liberty limits and the fanout of 8.
if {[info exists ::env(SANETSCH_FLOW_SCAN)]} {
  set_max_transition 1.0 [current_design]
  set_max_fanout 8 [current_design]
}

# Release static status outputs
# status_error, mbist_done and mbist_fail are levels that change once and are read by software or a tester long after
set_false_path -to [get_ports {status_error mbist_done mbist_fail}]
# the host synchronizes rx_afull, and its 64-word allowance covers that delay
set_false_path -to [get_ports rx_afull]
# scan_out carries the last chain flip-flop only for scan shift, where the shift constraints time it at 25 MHz
set_false_path -to [get_ports {scan_out[*]}]

# Give the self-test read compare two cycles
# each engine keeps a read word on its port for two cycles and loads its capture flops on the second edge, as assertions in the RTL check
set_multicycle_path -setup 2 -through [get_nets {u_core.u_mbist_core.port_all_zero[*] u_core.u_mbist_core.port_has_zero[*] u_core.u_mbist_link.port_all_zero[*] u_core.u_mbist_link.port_has_zero[*]}]
# keep the hold check at the launch edge, where the port's next read word can first reach the capture flops
set_multicycle_path -hold 1 -through [get_nets {u_core.u_mbist_core.port_all_zero[*] u_core.u_mbist_core.port_has_zero[*] u_core.u_mbist_link.port_all_zero[*] u_core.u_mbist_link.port_has_zero[*]}]

# Bound the asynchronous inputs
# both resets and mbist_start reach the logic only through two-flop synchronizers
set async_inputs [get_ports {core_rst_n link_rst_n mbist_start}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Bound the crossings between the core and link domains
# Gray pointers, ready flags and the self-test handshake pass through two-flop synchronizers, and held data is qualified by them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
