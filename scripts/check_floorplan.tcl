# Holds a level's layout and its flow settings to the floorplan targets.
# Run by OpenROAD on the placed DEF (FLOW_DEF) and the final DEF
# (FLOW_FINAL_DEF), whose cells give the utilization. Exits 1 on any miss.

source flow/common.tcl
source flow/settings/$level.tcl

read_views
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Targets
set target_utilization 63.0
set utilization_tolerance 1.0
set aspect_range {1.9 2.1}
set widest_channel 30.0
set planned_channel 10.0
set camera_strip 15.0
set front_depth 50.0
if {$level eq "ldc_partition"} {
  set least_halo {10.0 10.0}
  set top_signal_layer Metal5
  set supply_pin_layer TopMetal1
} else {
  set least_halo {5.0 3.78}
  set top_signal_layer TopMetal1
  set supply_pin_layer TopMetal2
}

set die [$block getDieArea]
set die_llx [microns [$die xMin]]
set die_lly [microns [$die yMin]]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set partitions {}
set memories {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  } else {
    lappend memories $inst
  }
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc centre_um {inst} {
  lassign [box_um [$inst getBBox]] llx lly urx ury
  list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]
}

# Boxes that only touch do not overlap. The margin keeps a halo edge
# computed in microns from reading a touching cell as inside.
proc overlaps {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  set margin 0.001
  expr {$allx < $burx - $margin && $bllx < $aurx - $margin && $ally < $bury - $margin && $blly < $aury - $margin}
}

# Settings
verdict [expr {$CORE_UTILIZATION == $target_utilization}] settings/utilization \
  "CORE_UTILIZATION $CORE_UTILIZATION, target $target_utilization"
verdict [expr {$MAX_ROUTING_LAYER eq $top_signal_layer}] settings/routing_layers \
  "signals $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, target up to $top_signal_layer"
set halo_x [lindex $MACRO_PLACE_HALO 0]
set halo_y [lindex $MACRO_PLACE_HALO 1]
verdict [expr {$halo_x >= [lindex $least_halo 0] && $halo_y >= [lindex $least_halo 1]}] settings/halo \
  "MACRO_PLACE_HALO $MACRO_PLACE_HALO, at least $least_halo"

# Placeable core
# Rows are cut around blocks and their halos. At the top, only the band
# north of the partitions counts: the camera strip and the channels hold
# port buffers and wires. Rows stay as the floorplan made them, and the
# cells are those of the final layout, read from its DEF.
set band_south $die_lly
foreach inst $partitions {
  set band_south [expr {max($band_south, [lindex [box_um [$inst getBBox]] 3])}]
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] llx lly urx ury
  if {$lly >= $band_south} {
    set row_area [expr {$row_area + ($urx - $llx) * ($ury - $lly)}]
  }
}

proc final_cell_area {def_path band_south} {
  set db [ord::get_db]
  set file [open $def_path]
  set units 0
  set inside 0
  set entry ""
  set area 0.0
  set counted 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      set inside [regexp {^COMPONENTS } $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    append entry " " $line
    if {![string match "*;" [string trimright $line]]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master_name]} {
      error "$def_path: unread component: $entry"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$def_path: $name is a $master_name, which no library holds"
    }
    if {!([$master isBlock] || [$master isFiller])} {
      if {![regexp {\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
        error "$def_path: $name has no place"
      }
      if {double($y) / $units >= $band_south} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr counted
      }
    }
    set entry ""
  }
  close $file
  if {$units == 0 || $counted == 0} {
    error "$def_path: no units or no cells"
  }
  return $area
}

set cell_area [final_cell_area $::env(FLOW_FINAL_DEF) $band_south]
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% on the final layout (%.0f um2 of cells over %.0f um2 of rows), target %.0f +/- %.0f" \
    $utilization $cell_area $row_area $target_utilization $utilization_tolerance]

# Outline at the target
# The rows are resized to hold the cells at exactly the target, and the
# rest of the core (blocks, halos, strips, channels) and the die's margin
# around the core are kept as they are.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die_area [expr {($die_urx - $die_llx) * ($die_ury - $die_lly)}]
set target_rows [expr {100.0 * $cell_area / $target_utilization}]
set target_core [expr {$core_area - $row_area + $target_rows}]
set target_die [expr {$die_area - $core_area + $target_core}]
puts [format "outline at %.0f%%: rows %.3f mm2, core %.3f mm2, die %.3f mm2 (now rows %.3f, core %.3f, die %.3f)" \
  $target_utilization [expr {$target_rows / 1e6}] [expr {$target_core / 1e6}] [expr {$target_die / 1e6}] \
  [expr {$row_area / 1e6}] [expr {$core_area / 1e6}] [expr {$die_area / 1e6}]]

# Halos
set intruders 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] llx lly urx ury
  set keepout [list [expr {$llx - $halo_x}] [expr {$lly - $halo_y}] [expr {$urx + $halo_x}] [expr {$ury + $halo_y}]]
  foreach inst $cells {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] [box_um [$macro getBBox]]]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] halos "$intruders cells or rows within the halo of [llength $macros] blocks"

# Block orientation
# The signal pins of every memory must face the side with the most cells
# in front of it, which is where its logic sits.
foreach macro $memories {
  lassign [box_um [$macro getBBox]] llx lly urx ury
  set votes [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] pllx plly purx pury
    set x [expr {($pllx + $purx) / 2.0}]
    set y [expr {($plly + $pury) / 2.0}]
    set distances [list west [expr {$x - $llx}] east [expr {$urx - $x}] south [expr {$y - $lly}] north [expr {$ury - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr votes $nearest
  }
  set pin_edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set fronts [dict create \
    west [list [expr {$llx - $front_depth}] $lly $llx $ury] \
    east [list $urx $lly [expr {$urx + $front_depth}] $ury] \
    south [list $llx [expr {$lly - $front_depth}] $urx $lly] \
    north [list $llx $ury $urx [expr {$ury + $front_depth}]]]
  set counts [dict create]
  dict for {edge front} $fronts {
    set count 0
    foreach inst $cells {
      lassign [centre_um $inst] x y
      lassign $front fllx flly furx fury
      if {$x >= $fllx && $x <= $furx && $y >= $flly && $y <= $fury} {
        incr count
      }
    }
    dict set counts $edge $count
  }
  set busiest [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  verdict [expr {$pin_edge eq $busiest}] orientation/[$macro getName] \
    "[$macro getOrient], pins on the $pin_edge edge, most cells in front of the $busiest edge ($counts)"
}

# Pins
proc pin_places {bterm} {
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend places [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  return $places
}

proc pin_edge {llx lly urx ury} {
  global die_llx die_lly die_urx die_ury
  set gaps [list west [expr {$llx - $die_llx}] east [expr {$die_urx - $urx}] \
    south [expr {$lly - $die_lly}] north [expr {$die_ury - $ury}]]
  return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

proc expected_side {name} {
  global level
  if {$level eq "ldc_partition"} {
    return [expr {[string match cam_* $name] ? "south" : "north"}]
  }
  foreach {pattern side} {cam* south pix_* north corner_* north reg_* west test_* west scan_* west core_* north} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

set signal_layers {}
set in_range 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $MIN_ROUTING_LAYER} {
    set in_range 1
  }
  if {$in_range} {
    lappend signal_layers [$layer getName]
  }
  if {[$layer getName] eq $top_signal_layer} {
    set in_range 0
  }
}

set wrong_side {}
set wrong_layer {}
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach place [pin_places $bterm] {
    lassign $place layer llx lly urx ury
    if {$type in {POWER GROUND}} {
      dict lappend supply_pins $name $place
      continue
    }
    if {[pin_edge $llx $lly $urx $ury] ne [expected_side $name]} {
      lappend wrong_side $name
    }
    if {$level eq "ldc_partition" && $layer ni {Metal4 Metal5} || $layer ni $signal_layers} {
      lappend wrong_layer "$name on $layer"
    }
  }
}
verdict [expr {[llength $wrong_side] == 0}] pins/sides \
  "[llength $wrong_side] signal pins on the wrong edge [lrange $wrong_side 0 9]"
verdict [expr {[llength $wrong_layer] == 0}] pins/layers \
  "[llength $wrong_layer] signal pins off their layers [lrange $wrong_layer 0 9]"

foreach net_name {VDD VSS} {
  set places [expr {[dict exists $supply_pins $net_name] ? [dict get $supply_pins $net_name] : {}}]
  set layers [lsort -unique [lmap place $places {lindex $place 0}]]
  verdict [expr {[llength $places] > 0 && $layers eq $supply_pin_layer}] pins/supply_layer/$net_name \
    "[llength $places] pin shapes on [join $layers {, }], target $supply_pin_layer"
  if {$level eq "mudstone_ldc"} {
    set north 0
    set south 0
    foreach place $places {
      lassign $place layer llx lly urx ury
      if {$die_ury - $ury < 0.1 * ($die_ury - $die_lly)} {
        incr north
      } elseif {$lly - $die_lly < 0.1 * ($die_ury - $die_lly)} {
        incr south
      }
    }
    verdict [expr {$north == 3 && $south == 3 && [llength $places] == 6}] pins/taps/$net_name \
      "$north taps on the north edge, $south on the south edge, [llength $places] in all; target 3 and 3"
  }
}

# Top arrangement
if {$level eq "mudstone_ldc"} {
  set row_of [lsort -real -index 1 [lmap inst $partitions {list $inst {*}[box_um [$inst getBBox]]}]]
  set ordered [lsort -real -index 1 $row_of]
  set bottoms [lsort -unique -real [lmap entry $ordered {lindex $entry 2}]]
  set channels {}
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    lappend channels [expr {[lindex $ordered $index 1] - [lindex $ordered [expr {$index - 1}] 3]}]
  }
  set strip [expr {[lindex $bottoms 0] - $die_lly}]
  verdict [expr {[llength $partitions] == 4 && [llength $bottoms] == 1 && abs($strip - $camera_strip) < 1.0}] \
    partitions/row "[llength $partitions] partitions with bottoms at $bottoms, camera strip [format %.2f $strip] um"
  set aspect [expr {($die_urx - $die_llx) / ($die_ury - $die_lly)}]
  lassign $aspect_range least_aspect most_aspect
  verdict [expr {$aspect >= $least_aspect && $aspect <= $most_aspect}] outline/aspect \
    [format "%.2f x %.2f mm, %.2f:1, target %.1f:1 to %.1f:1" [expr {($die_urx - $die_llx) / 1000.0}] \
      [expr {($die_ury - $die_lly) / 1000.0}] $aspect $least_aspect $most_aspect]
  set widest [tcl::mathfunc::max {*}$channels]
  verdict [expr {$widest <= $widest_channel && abs([tcl::mathfunc::min {*}$channels] - $planned_channel) < 0.5}] \
    partitions/channels "channels $channels um, plan $planned_channel, at most $widest_channel"
  set turned [lsort -unique [lmap inst $partitions {$inst getOrient}]]
  verdict [expr {$turned eq "R0"}] partitions/orientation "orientations $turned"

  # Camera pins lie under the partition that their stream reaches.
  set strays {}
  foreach camera {0 1 2 3} {
    set net [[$block findBTerm cam${camera}_valid] getNet]
    set partition ""
    for {set depth 0} {$depth < 4 && $partition eq "" && $net ne ""} {incr depth} {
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
      lappend strays "cam$camera reaches no partition"
      continue
    }
    lassign [box_um [$partition getBBox]] pllx plly purx pury
    foreach bterm [$block getBTerms] {
      if {![string match cam${camera}_* [$bterm getName]]} {
        continue
      }
      foreach place [pin_places $bterm] {
        lassign $place layer llx lly urx ury
        if {$llx < $pllx || $urx > $purx} {
          lappend strays [$bterm getName]
        }
      }
    }
  }
  verdict [expr {[llength $strays] == 0}] pins/cameras "[llength $strays] camera pins outside their partition [lrange $strays 0 9]"

  set clock_x [lindex [lindex [pin_places [$block findBTerm core_clk]] 0] 1]
  set middle [expr {($die_llx + $die_urx) / 2.0}]
  verdict [expr {abs($clock_x - $middle) < 0.05 * ($die_urx - $die_llx)}] pins/core_clk \
    [format "core_clk at x %.1f, die middle %.1f" $clock_x $middle]
}

# Wires
# Signal nets stay within their layers, and TopMetal2 carries supply only.
# Routed signal wires are read from the DEF's NETS section.
set stray_wires 0
set def [open $::env(FLOW_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      if {$layer_name ni $signal_layers} {
        incr stray_wires
      }
    }
  }
}
close $def
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    incr stray_wires [llength [$swire getWires]]
  }
}
verdict [expr {$stray_wires == 0}] wires "$stray_wires signal wires outside [lindex $signal_layers 0] to [lindex $signal_layers end]"

# Wide TopMetal2 spacing
# Lines wider than 5 um keep 5 um apart where they run side by side for
# over 50 um (TM2.bR), supply straps included.
set topmetal2 {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend topmetal2 [box_um $wire]
      }
    }
  }
}
set too_close 0
for {set first 0} {$first < [llength $topmetal2]} {incr first} {
  lassign [lindex $topmetal2 $first] allx ally aurx aury
  for {set second [expr {$first + 1}]} {$second < [llength $topmetal2]} {incr second} {
    lassign [lindex $topmetal2 $second] bllx blly burx bury
    set wide [expr {min($aurx - $allx, $aury - $ally) > 5.0 || min($burx - $bllx, $bury - $blly) > 5.0}]
    set run_x [expr {min($aurx, $burx) - max($allx, $bllx)}]
    set run_y [expr {min($aury, $bury) - max($ally, $blly)}]
    set gap_x [expr {-$run_x}]
    set gap_y [expr {-$run_y}]
    if {$wide && (($run_x > 50.0 && $gap_y > 0.0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0.0 && $gap_x < 5.0))} {
      incr too_close
    }
  }
}
verdict [expr {$too_close == 0}] topmetal2_spacing \
  "$too_close pairs of [llength $topmetal2] TopMetal2 lines closer than 5 um over more than 50 um"

puts "$level floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
