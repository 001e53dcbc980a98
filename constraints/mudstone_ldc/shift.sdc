# mudstone_ldc, scan shift

# Test clock
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Shift phases
# Phase k is test_clk through the test controller's clock gate k, which the
# ring counter opens one test_clk cycle in five: 50 ns, high for 5 ns, rising
# 10 k ns into the shift cycle. A combinational clock on each gate output is
# the phase's master, so that its latency is not traced through the ring
# counter, and the phase itself starts at the group clock muxes behind it.
set phase_edges {{1 2 11} {3 4 13} {5 6 15} {7 8 17} {9 10 19}}
set phase_muxes {
  {u_test_ctrl.g_part\[0\].u_mux.u_cell/X}
  {u_test_ctrl.g_part\[1\].u_mux.u_cell/X}
  {u_test_ctrl.g_part\[2\].u_mux.u_cell/X}
  {u_test_ctrl.g_part\[3\].u_mux.u_cell/X}
  {u_test_ctrl.u_core_mux.u_cell/X u_test_ctrl.u_reg_mux.u_cell/X}
}
foreach phase {0 1 2 3 4} {
  set gate [get_pins [format {u_test_ctrl.g_phase\[%d\].u_gate.u_cell/GCLK} $phase]]
  # Gate output, the phase's master
  create_generated_clock -name shift_gate$phase -combinational -source [get_ports test_clk] $gate
  # Phase at the group clock muxes
  create_generated_clock -name shift_ph$phase -source $gate -master_clock shift_gate$phase \
    -edges [lindex $phase_edges $phase] [get_pins [lindex $phase_muxes $phase]]
}

# Mode
# Test clocks through the group clock muxes.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input and every functional clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Scan data, 40% of the shift cycle
# A chain enters at the top's segment on phase 4 and leaves from partition
# 0's lockup latch on phase 0.
set_input_delay {*}[at_mean_arrival shift_ph4] -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival shift_ph4] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival shift_ph0] -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival shift_ph0] -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, 40% of the test clock period
set test [at_mean_arrival test_clk]
set inputs [get_ports {cam*_valid cam*_data[*] cam*_sof cam*_eol pix_ready corner_ready
  reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {cam*_ready pix_valid pix_data[*] pix_header pix_last corner_valid corner_data[*]
  reg_ack reg_rdata[*]}]
set_input_delay {*}$test -max 4.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 4.0 $outputs
set_output_delay {*}$test -min 0.0 $outputs

# Resets
# core_rst_n and reg_rst_n only reach their synchronizers, in test mode
# too, and test_rst_n clears the ring counter asynchronously in every mode.
# Each gets a bound instead of a budget and no hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n test_rst_n}]
# The hold side of the asynchronous reset bound above.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n test_rst_n}]
# Each partition synchronizes the core reset itself, so its rst_n pin ends an
# asynchronous path that gets the same bound.
set_max_delay 7.8125 -ignore_clock_latency -to [get_pins {u_part*/rst_n}]
# The hold side of the partition reset bound above.
set_false_path -hold -to [get_pins {u_part*/rst_n}]
