# ldc_partition, scan shift

# Shift clock
# The partition's phase pulses for 5 ns once every 50 ns shift cycle.
create_clock -name shift_clk -period 50.0 -waveform {0.0 5.0} [get_ports clk]

# Mode
# Test mode selects the shift clock at the top.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input, every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# Drivers
# Kept out of the shared file, since the partition's timing views are
# written from a copy of these constraints without this line.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets, 40% of the shift period
# scan_in comes from the group before this one, which launches 10 ns later
# through a lockup latch that opens 5 ns after that, so it settles about
# 15 ns after this group's shift edge. The functional ports get the same
# budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]
set inputs [get_ports {scan_in[*] cam_valid cam_data[*] cam_sof cam_eol rect_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {scan_out[*] cam_ready rect_valid rect_data[*] rect_last rect_flush cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Reset
# rst_n only reaches the reset synchronizer, in test mode too, so it gets
# a bound instead of a budget and no hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports rst_n]
# The hold side of the asynchronous reset bound above.
set_false_path -hold -from [get_ports rst_n]
