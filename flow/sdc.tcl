# One mode's constraints as they read on the final layout, for the level above

source flow/common.tcl
source flow/settings/$level.tcl

load_stage final {slow fast}
read_corner_parasitics $results/final.spef

# Port budgets then name the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc $::env(FLOW_SDC_OUT)
