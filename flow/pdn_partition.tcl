# Partition power grid: Metal1 rails, Metal5 and TopMetal1 straps, banks joined from TopMetal1

source flow/common.tcl
source flow/settings/$level.tcl

load_stage floorplan {slow}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins, which the top joins
# from its TopMetal2 straps.
define_pdn_grid -name partition_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid partition_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid partition_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid partition_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset -extend_to_boundary
add_pdn_connect -grid partition_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid partition_grid -layers {Metal5 TopMetal1}

# Bank grid
# Turned upright, a bank's Metal4 supply pins run east-west, so the
# TopMetal1 straps cross them and drop stacked vias through Metal5.
define_pdn_grid -name bank_grid -macro -cells $bank_master -halo $MACRO_PLACE_HALO -grid_over_boundary
add_pdn_connect -grid bank_grid -layers {Metal4 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
