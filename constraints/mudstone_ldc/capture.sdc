# mudstone_ldc, scan capture

# Test clock
# Every clock gate of the test controller is open, so every group sees test_clk.
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Mode
# Test clocks through the group clock muxes; scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets, 40% of the test clock period
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set inputs [get_ports {scan_en scan_in[*] cam*_valid cam*_data[*] cam*_sof cam*_eol
  pix_ready corner_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {cam*_ready pix_valid pix_data[*] pix_header pix_last corner_valid corner_data[*]
  reg_ack reg_rdata[*]}]
set_input_delay {*}$test -max 4.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 4.0 $outputs
set_output_delay {*}$test -min 0.0 $outputs

# Scan data out
# scan_out comes from partition 0's lockup latch, which opens on the falling
# edge, and is strobed only in shift, so its budget counts from the falling edge.
set_output_delay {*}$test -clock_fall -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -clock_fall -min 0.0 [get_ports {scan_out[*]}]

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
