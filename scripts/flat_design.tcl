# The top and its four partitions as one flat design at one corner, each
# partition's parasitics read under its own instance

source flow/common.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set partition_views $::env(CHECK_PARTITION_VIEWS)
set top_views $::env(CHECK_TOP_VIEWS)

# Only one corner is loaded, because with several a generated clock's
# latency mixes them. The partitions are read as netlists, not as their
# timing models.
unset -nocomplain ::env(FLOW_PARTITION_VIEWS)
define_corners $corner
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $partition_views/ldc_partition.v
read_verilog $top_views/mudstone_ldc.v
link_design mudstone_ldc

read_spef $top_views/mudstone_ldc_$corner.spef
set partitions [get_cells -filter "ref_name == ldc_partition" *]
if {[llength $partitions] != 4} {
  error "[llength $partitions] partitions in the top netlist, expected 4"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_views/ldc_partition_$corner.spef
}

# Constraints behind the trees
set ::clock_tree_built 1
read_sdc constraints/mudstone_ldc/$mode.sdc
set_propagated_clock [all_clocks]
