# mudstone_ldc, functional mode

# Core clock
create_clock -name core_clk -period 7.8125 [get_ports core_clk]

# Register clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# Test clock
# The test controller's ring counter sits on test_clk in every mode.
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Mode
# Functional clocks through the group clock muxes.
set_case_analysis 0 [get_ports test_mode]
# The timer passes test_clk through a mux whatever its select, so the test
# input of each group clock mux is cut.
set_disable_timing -from A1 -to X [get_cells {u_test_ctrl.g_part*.u_mux.u_cell u_test_ctrl.u_core_mux.u_cell u_test_ctrl.u_reg_mux.u_cell}]
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Register port to core crossings
# reg_clk is asynchronous to core_clk. Each crossing goes through a
# synchronizer or is held stable by one, so it is bounded to one core
# period rather than timed.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The hold side of the register to core bound above.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The core to register port direction, bounded alike.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The hold side of the core to register bound above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Cameras
set camera_inputs [get_ports {cam*_valid cam*_data[*] cam*_sof cam*_eol}]
set_input_delay {*}$core -max 2.8 $camera_inputs
set_input_delay {*}$core -min 0.0 $camera_inputs
set_output_delay {*}$core -max 2.8 [get_ports cam*_ready]
set_output_delay {*}$core -min 0.0 [get_ports cam*_ready]

# Rectified pixels
set_input_delay {*}$core -max 3.9 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core -max 3.9 [get_ports {pix_valid pix_data[*] pix_header pix_last}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*] pix_header pix_last}]

# Corner records
set_input_delay {*}$core -max 4.3 [get_ports corner_ready]
set_input_delay {*}$core -min 0.0 [get_ports corner_ready]
set_output_delay {*}$core -max 4.3 [get_ports {corner_valid corner_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {corner_valid corner_data[*]}]

# Register port
set_input_delay {*}$register -max 10.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan data
# Every chain of the top begins with the register domain, so scan_in gets 40%
# of the register period. Timed on core_clk it would be a crossing bounded to
# one core period with the core clock's latency in its budget, which leaves
# no room for the hold delay that shift needs on the same pin.
set_input_delay {*}$register -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[*]}]
# scan_out comes from partition 0's lockup latch, which opens on the falling
# edge, so its budget counts from the falling edge.
set_output_delay {*}$core -clock_fall -max 3.125 [get_ports {scan_out[*]}]
set_output_delay {*}$core -clock_fall -min 0.0 [get_ports {scan_out[*]}]

# Resets
# The three resets are asynchronous and reach only their synchronizers, so
# each gets a bound instead of a budget.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n test_rst_n}]
# The hold side of the reset bound above.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n test_rst_n}]
# Each partition synchronizes the core reset itself, so its rst_n pin ends an
# asynchronous path that gets the same bound.
set_max_delay 7.8125 -ignore_clock_latency -to [get_pins {u_part*/rst_n}]
# The hold side of the partition reset bound above.
set_false_path -hold -to [get_pins {u_part*/rst_n}]
