# ldc_partition, scan capture

# Test clock
create_clock -name test_clk -period 10.0 [get_ports clk]

# Mode
# Test mode selects the test clock at the top, and scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc

# Drivers
# Kept out of the shared file, since the partition's timing views are
# written from a copy of these constraints without this line.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets, 40% of the test clock period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set inputs [get_ports {scan_in[*] cam_valid cam_data[*] cam_sof cam_eol rect_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {cam_ready rect_valid rect_data[*] rect_last rect_flush cfg_ack cfg_rdata[*]}]

set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Scan enable
# The tester drives scan_en 4.0 ns after the top's clock, and it then
# crosses the top in a buffer chain to each partition, up to 4.5 mm, which
# takes about 3 ns more at slow. The partition's share starts 7.0 ns into
# the cycle, so that the whole way fits one test clock cycle.
set_input_delay {*}$outside -max 7.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Scan data out
# scan_out comes from a lockup latch that opens on the falling edge and is
# strobed only in shift, so its budget counts from the falling edge.
set_output_delay {*}$outside -clock_fall -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n only reaches the reset synchronizer, in test mode too, so it gets
# a bound instead of a budget and no hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports rst_n]
# The hold side of the asynchronous reset bound above.
set_false_path -hold -from [get_ports rst_n]
