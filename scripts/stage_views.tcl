# Netlist and parasitics of one stage, for the project's own checks

source flow/common.tcl

set stage $::env(CHECK_STAGE)
set views $::env(CHECK_VIEWS)
set database $results/$stage.odb
if {![file exists $database]} {
  error "no $database"
}
if {[file exists $views/$level.v] && [file mtime $views/$level.v] > [file mtime $database]} {
  puts "stage views: $level $stage up to date"
  exit 0
}
file mkdir $views
load_stage $stage {slow typ fast}
source $platform_dir/setRC.tcl

# Parasitics
# A routed stage is extracted with the kit's rules. They hold one model, so
# every corner reads the same file. Earlier stages are estimated from the
# placement, which leaves the reset trees and tied pins unannotated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $views/$level.spef
  foreach corner {slow typ fast} {
    file copy -force $views/$level.spef $views/${level}_$corner.spef
  }
} else {
  estimate_parasitics -placement -spef_file $views/$level.spef
}
foreach corner {slow typ fast} {
  if {![file exists $views/${level}_$corner.spef]} {
    error "no parasitics written for the $corner corner"
  }
}

# The netlist comes last, since make takes it for the whole set. Fill
# cells have no function and stay out, as in the flow's own netlist.
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $views/$level.v
puts "stage views: $level $stage, [expr {$routed ? {extracted} : {estimated}}] parasitics"
