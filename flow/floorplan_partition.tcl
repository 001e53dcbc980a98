# Partition floorplan: outline, line-cache banks, rows and pins

source flow/common.tcl
source flow/settings/$level.tcl

read_views
read_corners {slow}
read_verilog $::env(FLOW_NETLIST)
link_design $level

# Scan flops
source $::env(FLOW_SCAN_SWAP)

# Outline
set block [ord::get_db_block]
set site [find_site $PLACE_SITE]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
  error "expected 4 line-cache banks of $bank_master, found [llength $banks]"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master_db getHeight]]
set bank_height [microns [$bank_master_db getWidth]]
lassign $MACRO_PLACE_HALO halo_x halo_y

# The width is set for the block's shape, and the height gives the rows
# that the final cell area needs at the target utilization beside the
# banks and their halos. The two banks of a column share one halo between
# them, and the column stands in the middle of the core height, with port
# logic at both ends.
lassign $core_margin margin_bottom margin_top margin_left margin_right

# The die width plus the top's channel is a whole number of TopMetal1
# strap pitches, so that the top's straps line up with those of every
# partition and join them end to end.
set die_width [expr {ceil(($partition_width + $top_channel) / $topmetal1_pitch) * $topmetal1_pitch - $top_channel}]
set core_width [expr {floor(($die_width - $margin_left - $margin_right) / $site_width) * $site_width}]

set logic_area [cell_area]
set bank_keepout [expr {4 * ($bank_width + $halo_x) * ($bank_height + 2 * $halo_y)}]
set row_area [expr {$logic_area * $final_growth * 100.0 / $CORE_UTILIZATION}]
set edge_space [expr {$bank_edge_rows * $row_height}]
set column_height [expr {2 * $bank_height + 2 * $halo_y}]
set core_height [expr {max(($row_area + $bank_keepout) / $core_width, $column_height + 2 * $edge_space)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set core_llx $margin_left
set core_lly $margin_bottom
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_height [expr {$core_ury + $margin_top}]

puts [format "Floorplan: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $logic_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Line-cache banks
# Banks stand upright, west column turned R90 and east column R270, so that
# both pin edges face the central column. Sorted by name, the banks fill
# west south, west north, east south, east north.
set south_y [expr {$core_lly + floor(($core_height - $column_height) / 2.0 / $row_height) * $row_height}]
set north_y [expr {$south_y + $bank_height + 2 * $halo_y}]
set west_x $core_llx
set east_x [expr {$core_urx - $bank_width}]
set bank_places [list \
  [list $west_x $south_y R90] [list $west_x $north_y R90] \
  [list $east_x $south_y R270] [list $east_x $north_y R270]]

foreach inst $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
# Camera pins go on the south edge across the central column. Every other
# pin goes on the north edge, in a window at the middle of the column that
# lines up with the gap that the top leaves between its line-delay macros.
set column_west [expr {$core_llx + $bank_width + $halo_x}]
set column_east [expr {$core_urx - $bank_width - $halo_x}]
set column_middle [expr {($column_west + $column_east) / 2.0}]
set window_west [expr {max($column_west, $column_middle - $north_pin_window / 2.0)}]
set window_east [expr {min($column_east, $column_middle + $north_pin_window / 2.0)}]
set camera_pins {}
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match $camera_ports $name]} {
    lappend camera_pins $name
  } elseif {$name ne "clk"} {
    lappend north_pins $name
  }
}

place_pin -pin_name clk -layer $IO_PLACER_V -location [list $column_middle $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names $camera_pins -region bottom:$column_west-$column_east
set_io_pin_constraint -pin_names $north_pins -region top:$window_west-$window_east
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 1 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}

save_stage floorplan
