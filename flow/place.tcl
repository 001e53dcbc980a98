# Placement: scan stitching, global and detailed placement, port buffers and electrical repair

source flow/common.tcl
source flow/settings/$level.tcl

load_stage pdn {slow fast}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Scan chains
# Chains are stitched by location, so a first placement comes before them.
global_placement -density $PLACE_DENSITY
source $::env(FLOW_SCAN_STITCH)

# Global placement
global_placement -density $PLACE_DENSITY -timing_driven -routability_driven -incremental

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Supply pins of the cells added here
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/place_setup.rpt

save_stage place
