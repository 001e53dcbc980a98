# Top power grid: TopMetal2 straps east-west, TopMetal1 north-south, partitions and memories joined, taps

source flow/common.tcl
source flow/settings/$level.tcl

load_stage floorplan {slow}
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps
# The camera strip is too low for a pair of wide straps, so a pair of
# narrow ones at the south edge feeds the strip's TopMetal1 straps. The
# taps sit on a wider pair at each edge, the north one over the wiring
# channel, because each tap's whole current spreads out along its strap.
# One pair straddles the north edge of the partitions, where the band's
# first rows draw from straps above and below. The other pairs are spread
# evenly, closer over the band. Wide straps keep the kit's 5 um from every
# parallel line (TM2.bR), within a pair, between pairs and from the narrow
# pair.
set die_height [microns [[$block getDieArea] dy]]
set edge_pair_top [expr {2 * $topmetal2_edge_width + $topmetal2_edge_spacing}]
set pair_height [expr {2 * $topmetal2_width + $topmetal2_spacing}]
set tap_pair_height [expr {2 * $topmetal2_tap_width + $topmetal2_spacing}]
set partition_north 0.0
foreach inst [instances_of $partition_master] {
  set partition_north [expr {max($partition_north, [microns [[$inst getBBox] yMax]])}]
}

set south_pair [expr {$edge_pair_top + 5.0}]
# The grid generator wants a strap's offset plus the set's width inside the
# die, and the offset is the middle of the first strap, so the north pair
# stands half a strap back from the edge.
set north_pair [expr {$die_height - $tap_pair_height - $topmetal2_tap_width / 2.0}]
set boundary_pair [expr {$partition_north - $pair_height / 2.0}]
set pair_bottoms {}
set spans [list \
  [list [expr {$south_pair + $tap_pair_height}] $boundary_pair $topmetal2_pitch] \
  [list [expr {$boundary_pair + $pair_height}] $north_pair $topmetal2_band_pitch]]
foreach span $spans {
  lassign $span low high pitch
  set count [expr {max(0, round(($high - $low + $pair_height) / $pitch) - 1)}]
  set gap [expr {floor(($high - $low - $count * $pair_height) / ($count + 1) * 100.0) / 100.0}]
  if {$gap < 5.0} {
    error "TopMetal2 pairs between $low and $high um are closer than 5 um"
  }
  for {set pair 1} {$pair <= $count} {incr pair} {
    lappend pair_bottoms [expr {$low + $pair * $gap + ($pair - 1) * $pair_height}]
  }
}
lappend pair_bottoms $boundary_pair
if {$topmetal2_spacing < 5.0 || $boundary_pair - $south_pair - $tap_pair_height < 5.0} {
  error "TopMetal2 straps closer than 5 um"
}

# TopMetal1 straps in line with the partitions'
# The top's straps take the width, pitch and order of the partitions'
# TopMetal1 supply pins, which run the full height of a partition. Over
# the band and the camera strip they meet those pins end to end, so each
# strap line runs from the south edge to the north edge.
set partitions [instances_of $partition_master]
set partition_master_db [[lindex $partitions 0] getMaster]
set strap_lines {}
foreach mterm [$partition_master_db getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_lines [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [$box getDX]] [$mterm getSigType]]
      }
    }
  }
}
set strap_lines [lsort -real -index 0 -unique $strap_lines]
lassign [lindex $strap_lines 0] first_middle partition_strap_width first_type
set same_net [lsearch -all -inline -index 2 $strap_lines $first_type]
set partition_strap_pitch [expr {[lindex $same_net 1 0] - [lindex $same_net 0 0]}]
if {$partition_strap_pitch <= $partition_strap_width} {
  error "no TopMetal1 strap pitch found in the partition's supply pins"
}
set partition_x [microns [lindex [[lindex $partitions 0] getLocation] 0]]
foreach inst $partitions {
  set offset_x [expr {[microns [lindex [$inst getLocation] 0]] - $partition_x}]
  if {abs($offset_x / $partition_strap_pitch - round($offset_x / $partition_strap_pitch)) > 1e-6} {
    error "partition [$inst getName] is not placed on the TopMetal1 strap pitch"
  }
}

# Core grid
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins
# The TopMetal1 straps run on through the wiring channel to the north tap pair.
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $partition_strap_width -pitch $partition_strap_pitch \
  -offset [expr {fmod($partition_x + $first_middle, $partition_strap_pitch)}] -starts_with $first_type \
  -extend_to_boundary
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $topmetal2_edge_width -spacing $topmetal2_edge_spacing \
  -pitch $die_height -offset [expr {$topmetal2_edge_width / 2.0}] -number_of_straps 1
foreach bottom [list $south_pair $north_pair] {
  add_pdn_stripe -grid top_grid -layer TopMetal2 -width $topmetal2_tap_width -spacing $topmetal2_spacing \
    -pitch $die_height -offset [expr {$bottom + $topmetal2_tap_width / 2.0}] -number_of_straps 1 \
    -allow_out_of_core
}
foreach bottom $pair_bottoms {
  add_pdn_stripe -grid top_grid -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
    -pitch $die_height -offset [expr {$bottom + $topmetal2_width / 2.0}] -number_of_straps 1 \
    -allow_out_of_core
}
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Memory grid
# Unturned memories have upright Metal4 supply pins, crossed here by
# Metal5 straps that reach the TopMetal1 straps above.
define_pdn_grid -name memory_grid -macro -cells [list $bank_master $fifo_master] \
  -halo 0 -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width $memory_metal5_width -pitch $memory_metal5_pitch \
  -offset $memory_metal5_offset
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

# Partition grid
# A partition's supply pins are its TopMetal1 straps.
define_pdn_grid -name partition_grid -macro -cells $partition_master -halo 0
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen

# Bridges over the partitions' halos
# The top's TopMetal1 straps end with the rows, a halo away from the
# partitions. Each partition strap is carried on to the top strap in line
# with it beyond its north and south edges.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set bridges 0
foreach inst $partitions {
  set outline [$inst getBBox]
  set inst_x [lindex [$inst getLocation] 0]
  foreach line $strap_lines {
    lassign $line middle width type
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    set x_low [expr {$inst_x + [dbu $middle] - [dbu $width] / 2}]
    set x_high [expr {$x_low + [dbu $width]}]
    set above ""
    set below ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $topmetal1 || [$wire xMin] != $x_low} {
          continue
        }
        if {[$wire yMin] >= [$outline yMax] && ($above eq "" || [$wire yMin] < [$above yMin])} {
          set above $wire
        }
        if {[$wire yMax] <= [$outline yMin] && ($below eq "" || [$wire yMax] > [$below yMax])} {
          set below $wire
        }
      }
    }
    if {$above ne ""} {
      odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $topmetal1 \
        $x_low [$outline yMax] $x_high [$above yMin] STRIPE
      incr bridges
    }
    if {$below ne ""} {
      odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $topmetal1 \
        $x_low [$below yMax] $x_high [$outline yMin] STRIPE
      incr bridges
    }
  }
}
puts "TopMetal1 bridges to the partitions: $bridges"

# Supply taps
# Each rail is fed only at its taps, three on its northmost wide TopMetal2
# strap and three on its southmost, spread evenly along the edge.
set die_width [microns [[$block getDieArea] dx]]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} signal_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set south ""
  set north ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $topmetal2 || [$wire getDY] < [dbu $topmetal2_tap_width]} {
        continue
      }
      if {$south eq "" || [$wire yMin] < [$south yMin]} {
        set south $wire
      }
      if {$north eq "" || [$wire yMax] > [$north yMax]} {
        set north $wire
      }
    }
  }
  # The grid generator leaves pins at the ends of the straps: the taps replace them.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType $signal_type
  $bterm setIoType INOUT
  foreach strap [list $north $south] {
    for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
      set middle [expr {$die_width * (2 * $tap + 1) / (2.0 * $taps_per_edge)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal2 \
        [dbu [expr {$middle - $tap_length / 2.0}]] [$strap yMin] \
        [dbu [expr {$middle + $tap_length / 2.0}]] [$strap yMax]
      $pin setPlacementStatus FIRM
      puts [format "Supply tap %s on TopMetal2 at (%.2f, %.2f) um" $net_name $middle \
        [microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
