# Top settings by stage

# Floorplan
# The target holds on the final layout. Cell area grows from the
# scan-swapped netlist to the final layout by the clock trees, the scan_en
# and test_mode trees, port buffers, repair and hold buffers.
set CORE_UTILIZATION 63
set final_growth 1.27
set PLACE_SITE CoreSite
# A 5 um halo on each side closes the 10 um channels between partitions.
# One row above and below a block keeps the rails' vias clear of it, and
# leaves three rows of the camera strip for the port buffers.
set MACRO_PLACE_HALO {5.0 3.78}
set partition_channel 10.0
# Room between a partition's north pin window and the line-delay macro beside it
set window_clearance 10.0
set camera_strip_rows 4
set band_logic_rows 8
set wiring_channel_rows 15
set row_min_width 40.0
set IO_PLACER_H Metal5
set IO_PLACER_V Metal4
set camera_ports {cam%d_*}
set north_ports {pix_* corner_*}
set pixel_window 400.0
set corner_ports {corner_*}
set west_ports {reg_* test_* scan_*}
# Clock muxes and phase gates stand this far inside the edge by their pins.
set clock_cell_depth 6.0

# Routing layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER TopMetal1

# Power grid
set rail_width 0.44
set topmetal2_width 20.0
set topmetal2_spacing 6.0
set topmetal2_pitch 80.0
set topmetal2_band_pitch 60.0
# At the kit's widest TopMetal2 line without slits
set topmetal2_tap_width 30.0
set topmetal2_edge_width 4.0
set topmetal2_edge_spacing 2.0
set memory_metal5_width 1.4
set memory_metal5_pitch 20.0
set memory_metal5_offset 5.0
set taps_per_edge 3
set tap_length 30.0

# Placement
set PLACE_DENSITY 0.70
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Output ports whose registers stand by their pins
set port_registers {pix_*}

# Clock tree
set CTS_BUF_LIST {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUF sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60.0
# Trees behind the clock gates, about six registers each
set gated_buffers {sg13g2_buf_2 sg13g2_buf_4}
set gated_root_buffer sg13g2_buf_4
set gated_cluster_diameter 150.0
set scan_leaf_buffer sg13g2_buf_4
set scan_root_buffer sg13g2_buf_16
set scan_direct_reach 150.0
set scan_chain_step 400.0
# Nets of the test port trees longer than this get wide wires.
set wide_net_length 200.0
set trunk_step 360.0
set trunk_buffer sg13g2_buf_16
set phase_buffer sg13g2_buf_8
set balance_tolerance 0.06
set memory_clock_lead 0.5
set memory_root_depth 10.0
set memory_chain_step 400.0
set memory_buffer sg13g2_buf_16
# Delay cells for padding clock pins, with their rough delays at slow
set clock_pad_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd1_1 0.19 sg13g2_buf_2 0.0}
set memory_pad_tolerance 0.06
# Routing takes back part of what repair gains on estimated wires.
set SETUP_SLACK_MARGIN 0.1
# The routed rounds repair on sign-off's own extraction, so hold needs only
# a small margin. At 0.1 ns the scan chains' register-to-register paths
# took 2,400 hold buffers, 2.9% of the cell area (run 010). The flat check
# counts scan_in from the mean of the partitions' registers too, which
# reads hold up to 0.02 ns worse.
set HOLD_SLACK_MARGIN 0.04

# Routing
# The band's east-west wires need most of Metal3, so the lower layers give
# up less capacity here than in the partition.
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.1 TopMetal1 0.1}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ROUTED_REPAIR_ROUNDS 3
# Slew and load limits keep a margin for the slow corner's extra wire capacitance.
set SLEW_MARGIN 20
set CAP_MARGIN 15
