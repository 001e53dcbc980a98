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

# scan_en free
# The functional constraints hold scan_en at 0, which would leave its
# arcs out of the model. Freed, the model carries scan_en's setup and hold
# to the partition's clock, which the top times in capture, where the
# port's way through the top and into the partition has to fit one test
# clock cycle. In the top's other modes scan_en is constant.
unset_case_analysis [get_ports scan_en]

# A capture-mode model, for the chip's test-mode timing, is written from the
# capture constraints under a library name of its own, and without the LEF.
set view_mode func
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  set view_mode $::env(FLOW_VIEW_MODE)
}
if {$view_mode eq "func"} {
  set library ${level}_$cell_corner($corner)
} else {
  set library ${level}_${view_mode}_$cell_corner($corner)
}
write_timing_model -corner $corner -library_name $library -cell_name $level $views/$library.lib

if {$corner eq "slow" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
