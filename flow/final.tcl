# Final database, DEF and netlist, then timing on extracted parasitics

source flow/common.tcl
source flow/settings/$level.tcl

load_stage route {slow fast}

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
check_placement -verbose
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $FILL_CELLS $results/final.v

# Extracted timing
# The kit's rules are nominal, and sign-off reads the slow and fast corners
# about 11% off them, so slow-corner figures here are a little optimistic.
extract_parasitics -ext_model_file $EXTRACTION_RULES -for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_design_area
report_clock_latency -include_internal_latency
report_corner_slacks final
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/final_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt
