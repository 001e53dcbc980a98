# Top floorplan: partitions along the south edge, memories and logic in the north band, pins

source flow/common.tcl
source flow/settings/$level.tcl
source flow/clocks.tcl

read_views
read_corners {slow}
read_verilog $::env(FLOW_NETLIST)
link_design $level

# Scan flops
source $::env(FLOW_SCAN_SWAP)

set block [ord::get_db_block]
set site [find_site $PLACE_SITE]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
lassign $MACRO_PLACE_HALO halo_x halo_y

# Partitions, west to east in camera order
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected 4 partitions of $partition_master, found [llength $partitions]"
}
set camera_order {}
foreach camera {0 1 2 3} {
  set net [[$block findBTerm cam${camera}_valid] getNet]
  set partition ""
  # Follow at most a few buffers from the port to the partition pin.
  for {set depth 0} {$depth < 4 && $partition eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $partition_master} {
        set partition $inst
      } elseif {[$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  if {$partition eq ""} {
    error "no partition found behind cam${camera}_valid"
  }
  lappend camera_order $partition
}

set partition_master_db [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master_db getWidth]]
set partition_height [microns [$partition_master_db getHeight]]

# Memories
set line_delays [instances_of $bank_master]
set fifos [instances_of $fifo_master]
if {[llength $line_delays] != 3 || [llength $fifos] != 1} {
  error "expected 3 line-delay macros and 1 FIFO macro, found [llength $line_delays] and [llength $fifos]"
}
set fifo [lindex $fifos 0]
set delay_width [microns [[[lindex $line_delays 0] getMaster] getWidth]]
set delay_height [microns [[[lindex $line_delays 0] getMaster] getHeight]]
set fifo_width [microns [[$fifo getMaster] getWidth]]
set fifo_height [microns [[$fifo getMaster] getHeight]]

# Outline
# The partitions and their channels set the width. The north band holds the
# top's final cell area at the target utilization beside its memories and
# their halos. It is at least as tall as a line-delay macro with a strip of
# logic rows.
set side_margin [expr {$partition_channel / 2.0}]
set die_width [expr {4 * $partition_width + 3 * $partition_channel + 2 * $side_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set strip_height [expr {$camera_strip_rows * $row_height}]
set band_south [expr {$strip_height + $partition_height}]

set logic_area [cell_area]
set memory_keepout [expr {3 * ($delay_width + 2 * $halo_x) * ($delay_height + 2 * $halo_y) \
  + ($fifo_width + 2 * $halo_x) * ($fifo_height + 2 * $halo_y)}]
set band_height [expr {($logic_area * $final_growth * 100.0 / $CORE_UTILIZATION + $memory_keepout) / $die_width}]
set band_floor [expr {$delay_height + 2 * $halo_y + $band_logic_rows * $row_height}]
set band_height [expr {max($band_height, $band_floor)}]

# Wiring channel
# Only Metal5 runs east-west over the line-delay macros, which leaves the
# band's logic a strip too thin for its east-west wires. A channel between
# the core and the north edge of the die carries them on every layer, and
# the output pins sit on its edge.
set channel_height [expr {$wiring_channel_rows * $row_height}]
set die_height [expr {ceil(($band_south + $band_height) / $row_height) * $row_height + $channel_height}]
set strip_north [expr {$die_height - $channel_height}]

puts [format "Floorplan: cell area %.0f um2, die %.2f x %.2f um, band %.2f um with a %.2f um channel" \
  $logic_area $die_width $die_height [expr {$die_height - $band_south}] $channel_height]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $strip_north]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
set partition_x {}
foreach inst $camera_order index {0 1 2 3} {
  set x [expr {$side_margin + $index * ($partition_width + $partition_channel)}]
  lappend partition_x $x
  place_macro -macro_name [$inst getName] -location [list $x $strip_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Line-delay macros
# The three macros stand together at the middle of the band, so that the
# detector between their pins keeps its 192-bit word together. The middle
# one stands between the north pin windows of partitions 1 and 2, and the
# outer ones just beyond them, since those pins' wires overflowed TopMetal1
# where they had to cross a macro.
set north_low 1e9
set north_high -1e9
foreach mterm [$partition_master_db getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [string match cam_* [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set north_low [expr {min($north_low, [microns [$box xMin]])}]
      set north_high [expr {max($north_high, [microns [$box xMax]])}]
    }
  }
}
set delay_y [expr {ceil(($band_south + $halo_y) / $row_height) * $row_height}]
set die_middle [expr {$die_width / 2.0}]
set delay_places [list \
  [expr {[lindex $partition_x 1] + $north_low - $window_clearance - $delay_width}] \
  [expr {$die_middle - $delay_width / 2.0}] \
  [expr {[lindex $partition_x 2] + $north_high + $window_clearance}]]
foreach inst $line_delays x $delay_places {
  set x [expr {round($x / $site_width) * $site_width}]
  # Mirrored, the pin edge faces the logic strip to the north.
  place_macro -macro_name [$inst getName] -location [list $x $delay_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
}
lassign $delay_places west_x middle_x east_x
if {$middle_x - $west_x < $delay_width + 2 * $halo_x || $east_x - $middle_x < $delay_width + 2 * $halo_x} {
  error "line-delay macros overlap: west $west_x, middle $middle_x, east $east_x"
}
set delay_north [expr {$delay_y + $delay_height}]

# FIFO macro at the north-east corner under the channel, pins facing south
# to the logic strip. East of partition 3's clock mux, it stays clear of the
# clock trunk.
set fifo_x [expr {floor(($die_width - $side_margin - $fifo_width) / $site_width) * $site_width}]
set fifo_y [expr {$strip_north - ceil($fifo_height / $row_height) * $row_height}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0 -exact
$fifo setPlacementStatus FIRM

# Row pieces narrower than a few straps between close memories are
# dropped, since the grid cannot reach them.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width
# Pins
# Camera pins sit under the camera pins of their own partition, outputs on
# the north edge (corners next to the FIFO), register and test ports on the
# west edge beside the band, and the core clock and reset at the north centre.
set camera_low 1e9
set camera_high -1e9
foreach mterm [$partition_master_db getMTerms] {
  if {[string match cam_* [$mterm getName]]} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set camera_low [expr {min($camera_low, [microns [$box xMin]])}]
        set camera_high [expr {max($camera_high, [microns [$box xMax]])}]
      }
    }
  }
}

place_pin -pin_name core_clk -layer $IO_PLACER_V -location [list $die_middle $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names core_rst_n \
  -region top:[expr {$die_middle - 20.0}]-[expr {$die_middle + 20.0}]

foreach camera {0 1 2 3} x $partition_x {
  set pins [port_names [format $camera_ports $camera]]
  set_io_pin_constraint -pin_names $pins \
    -region bottom:[expr {$x + $camera_low - 10.0}]-[expr {$x + $camera_high + 10.0}]
}

set corner_east [expr {$fifo_x - $halo_x}]
set corner_west [expr {$corner_east - 100.0}]
set north_pins {}
foreach name [port_names $north_ports] {
  if {![string match $corner_ports $name]} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names [port_names $corner_ports] -region top:$corner_west-$corner_east
# The pixel outputs leave from the arbiter, which collects all four
# partitions' streams at the middle of the band, west of the core clock.
set pixel_east [expr {$die_middle - 30.0}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$pixel_east - $pixel_window}]-$pixel_east

set_io_pin_constraint -pin_names [port_names $west_ports] -region left:[expr {$band_south + $halo_y}]-$die_height

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 1 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# Clock muxes and phase gates
# Each partition's clock mux stands north of the line delays in line with
# that partition's clock pin, so that every partition's clock crosses the
# band's first 200 um alike, and the core mux beside the core clock pin, so
# that the trunk alone decides how the clock travels. The register mux and
# the shift phase gates stay at the west end beside the register and test
# ports.
set muxes [clock_muxes $partition_master]
set mux_y [expr {$delay_north + $halo_y + $row_height / 2.0}]
foreach entry [dict get $muxes partition_muxes] {
  lassign $entry partition mux
  set pin_box [[$partition findITerm clk] getBBox]
  fix_cell_at $mux [microns [$pin_box xCenter]] $mux_y
}
fix_cell_at [dict get $muxes core_mux] $die_middle [expr {$strip_north - $clock_cell_depth}]

set register_pin [[$block findBTerm reg_clk] getBBox]
fix_cell_at [dict get $muxes reg_mux] $clock_cell_depth [microns [$register_pin yCenter]]
set test_pin [[$block findBTerm test_clk] getBBox]
set gate_x $clock_cell_depth
foreach gate [lsort -unique [dict values [dict get $muxes phase_gates]]] {
  fix_cell_at $gate $gate_x [microns [$test_pin yCenter]]
  set gate_x [expr {$gate_x + [microns [[$gate getMaster] getWidth]] + 2 * $site_width}]
}

# Core reset synchronizer
# Its flops and the test-mode bypass behind them stand beside the core
# reset pin and the core mux, so that the reset tree spreads from the
# middle of the band, not from the test controller at the west end.
set reset_net [[$block findBTerm core_rst_n] getNet]
set reset_left [expr {$die_middle + 2 * $clock_cell_depth}]
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set width [microns [[$inst getMaster] getWidth]]
    fix_cell_at $inst [expr {$reset_left + $width / 2.0}] [expr {$strip_north - $clock_cell_depth}]
    set reset_left [expr {$reset_left + $width + 2 * $site_width}]
  }
}

save_stage floorplan
