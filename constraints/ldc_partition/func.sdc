# ldc_partition, functional mode

# Core clock
create_clock -name core_clk -period 7.8125 [get_ports clk]

# Mode
# The reset synchronizer is in use in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# Drivers
# Kept out of the shared file, since the partition's timing views are
# written from a copy of these constraints without this line.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets
# Every partition port is registered next to its pin, so the top takes most
# of the cycle. The worst top wire runs from the register port at the west
# end to partition 3's north edge, about 3.2 mm. The top keeps 5.5 ns for it;
# the partition keeps 7.8125 - 0.25 - 5.5 = 2.06 ns for clock to output (about
# 0.3 ns at slow), a pin buffer and up to 0.3 mm of wire to the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share 5.5

# Camera stream
set_input_delay {*}$outside -max $top_share [get_ports {cam_valid cam_data[*] cam_sof cam_eol}]
set_input_delay {*}$outside -min 0.0 [get_ports {cam_valid cam_data[*] cam_sof cam_eol}]
set_output_delay {*}$outside -max $top_share [get_ports cam_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cam_ready]

# Rectified stream
set_input_delay {*}$outside -max $top_share [get_ports rect_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rect_ready]
set_output_delay {*}$outside -max $top_share [get_ports {rect_valid rect_data[*] rect_last rect_flush}]
set_output_delay {*}$outside -min 0.0 [get_ports {rect_valid rect_data[*] rect_last rect_flush}]

# Configuration bus
set_input_delay {*}$outside -max $top_share [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan data, 40% of the period
set_input_delay {*}$outside -max 3.125 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
# scan_out comes from a lockup latch that opens on the falling edge, so its
# budget counts from the falling edge.
set_output_delay {*}$outside -clock_fall -max 3.125 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and only reaches the reset synchronizer here, so it
# gets a bound instead of a budget and no hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports rst_n]
# The hold side of the asynchronous reset bound above.
set_false_path -hold -from [get_ports rst_n]
