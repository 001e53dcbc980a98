# Partition settings by stage

# Floorplan
# The target holds on the final layout. Cell area grows from the
# scan-swapped netlist to the final layout by 9.6% (995,113 to 1,090,306 um2
# in run 021): the scan_en tree, lockup latches, port buffers, the clock
# tree and the repairs.
set CORE_UTILIZATION 63
set final_growth 1.096
# Four partitions side by side make a block of about 2:1 at this width.
set partition_width 1190.0
set PLACE_SITE CoreSite
set core_margin {3.78 3.78 1.92 1.92}
set MACRO_PLACE_HALO {10.0 10.0}
set bank_edge_rows 4
set IO_PLACER_H Metal5
set IO_PLACER_V Metal4
set camera_ports {cam_*}
# The north pins must fit the gap that the top leaves between its
# line-delay macros.
set north_pin_window 100.0
set top_channel 10.0

# Routing layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# Power grid
set rail_width 0.44
# Metal5 straps sit in the middle of a row, clear of the stacked vias that
# join the Metal1 rails to TopMetal1. Wider straps leave rails unjoined.
set metal5_width 1.4
set metal5_pitch 52.92
set metal5_offset 1.89
# The TopMetal1 straps carry the current north-south between the top's
# TopMetal2 straps, and their width also sets the cuts of each stack from
# the rails, so they are twice the 2.2 um that the stacks alone would need.
set topmetal1_width 4.4
set topmetal1_pitch 40.0
set topmetal1_offset 10.0

# Placement
set PLACE_DENSITY 0.70
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Output ports whose registers stand by their pins: none, since the
# partition meets its port budgets without
set port_registers {}

# Clock tree
set CTS_BUF_LIST {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUF sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60.0
set scan_leaf_buffer sg13g2_buf_4
set scan_root_buffer sg13g2_buf_16
set scan_direct_reach 150.0
set scan_chain_step 400.0
set memory_clock_lead 0.5
set memory_root_depth 10.0
set memory_chain_step 300.0
set memory_buffer sg13g2_buf_8
# Delay cells for padding clock pins, with their rough delays at slow
set clock_pad_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd1_1 0.19 sg13g2_buf_2 0.0}
set memory_pad_tolerance 0.06
# Routing takes back part of what repair gains on estimated wires.
set SETUP_SLACK_MARGIN 0.1
# Hold into the memories' inputs needs this margin at the fast corner.
set HOLD_SLACK_MARGIN 0.1

# Routing
# Metal2 and Metal3 give up most of their global capacity, so that wires
# spread upward and the detailed router finishes sooner.
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ROUTED_REPAIR_ROUNDS 3
# Slew and load limits keep a margin for the slow corner's extra wire capacitance.
set SLEW_MARGIN 20
set CAP_MARGIN 15
