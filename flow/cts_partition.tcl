# Partition clock tree, early bank clocks and timing repair behind the tree

source flow/common.tcl
source flow/settings/$level.tcl
source flow/clocks.tcl

load_stage place {slow fast}
read_sdc $::env(FLOW_SDC)
set_corner_rc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Bank clock pins off the tree
set bank_clocks {}
foreach inst [instances_of $bank_master] {
  set iterm [$inst findITerm A_CLK]
  lappend bank_clocks $iterm
  $iterm disconnect
}

# Register tree
# The cells' fanout limit of 8 binds the clock nets too.
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early bank clocks
# Each bank gets its own chain of buffers from the clock pin, down the
# central column and across to the bank's pin edge. Once setup repair has
# settled the registers' arrivals, the chains are padded until the banks
# lead the registers by memory_clock_lead.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set root_x [microns [$port_box xCenter]]
set root_y [expr {[microns [$port_box yMin]] - $memory_root_depth}]
memory_clock_chains $bank_clocks [$clock_port getNet] $root_x $root_y $memory_chain_step $memory_buffer bank_clock
keep_clock_cells bank_clock

# Scan enable tree
rebuild_port_tree scan_en $CTS_CLUSTER_SIZE $scan_leaf_buffer $scan_root_buffer scan_enable \
  $scan_direct_reach $scan_chain_step

# Constraints again behind the tree
# Port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

# Banks ahead of the settled registers
pad_memory_clocks $bank_clocks $memory_clock_lead $clock_pad_cells $memory_pad_tolerance bank_clock_pad
keep_clock_cells bank_clock_pad

# Clock reports
# Pin arrivals are read in the functional mode alone, since with the test
# modes loaded they give the latest of all modes.
estimate_parasitics -placement
set scan_tree [tree_fanout [[$block findBTerm scan_en] getNet]]
puts "scan_en tree: [lindex $scan_tree 1] buffers, largest fanout [lindex $scan_tree 0]"
foreach iterm $bank_clocks {
  set name [[$iterm getInst] getName]/A_CLK
  puts [format "Bank clock %s at %.3f ns, registers at %.3f ns on average" $name [pin_arrival $name] \
    [register_mean_arrival]]
}
report_clock_latency

# Repair in every mode
read_modes {slow fast} {estimate_parasitics -placement}
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_slacks cts
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/cts_hold.rpt

save_stage cts
