# Block views for the level above: abstract LEF and one corner's Liberty model

source flow/common.tcl
source flow/settings/$level.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views
load_stage final [list $corner]
read_corner_parasitics $results/final.spef

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, so set_driving_cell is passed over while the constraints, and the
# files that they source, are read. Each corner runs in its own session,
# because with several corners loaded every model takes the slow corner's
# clock-to-output.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

set library ${level}_$cell_corner($corner)
write_timing_model -corner $corner -library_name $library -cell_name $level $views/$library.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
