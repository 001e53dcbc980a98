# Release 1.1 final database, DEF and netlist, then timing on extracted parasitics
# These are final.tcl's steps on the ECO's database. final.tcl is an input of
# release 1.0's stage keys, so it takes no option that would change its text.

source flow/common.tcl
source flow/settings/$level.tcl

load_stage eco_route {slow fast}

# Final views
global_connect
check_placement -verbose
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $FILL_CELLS $results/final.v

# Extracted timing, every mode
set ::clock_tree_built 1
read_modes {slow fast} {extract_like_signoff final}
report_design_area
report_clock_latency -include_internal_latency
report_corner_slacks final
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/final_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt
