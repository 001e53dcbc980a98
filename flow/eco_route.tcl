# Release 1.1 ECO, routing: the nets that the placement stage changed are
# routed again around release 1.0's wires, and repair may touch only the new
# logic and those nets.

source flow/common.tcl
source flow/settings/$level.tcl
source flow/eco_common.tcl
source flow/scan/clock_roots.tcl

load_stage eco_place {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set routing_layers [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]

# Release 1.0 kept
# Every cell and net of release 1.0 is marked so that repair leaves it
# alone, the nets that gained or lost a pin too: a buffer on one of them
# would move the arrival at its release loads. Repair works on the new nets.
proc read_names {path} {
  set file [open $path]
  set names [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set names $name 1
  }
  close $file
  return $names
}
set changed [read_names $results/eco_nets.txt]
set new [read_names $results/eco_new_nets.txt]
set kept_cells 0
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
# The router moves routed wires to make way for new ones, but not fixed
# ones, so the kept nets' wires are fixed while it runs.
set kept_nets 0
set fixed_wires {}
foreach net [$block getNets] {
  if {[dict exists $new [$net getName]]} continue
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr kept_nets
  }
  if {[dict exists $changed [$net getName]]} continue
  if {[$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend fixed_wires $net
  }
}
puts "ECO: $kept_cells cells and $kept_nets nets kept, [llength $fixed_wires] wires fixed"

# Guard zones
# Routing blockages on the tracks beside the wires of the release nets that
# the placement stage listed (flow/eco_guard.py) keep new wires from adding
# to their capacitance. Nets that the ECO reroutes are left out, and so are
# zones that would cover the pins of cells whose nets are routed. The zones
# are made again after each repair, which adds cells, and go before the
# database is saved.
set guard_zones {}
proc guard_wires {} {
  global block db results changed guard_zones
  foreach obstruction $guard_zones {
    odb::dbObstruction_destroy $obstruction
  }
  set guard_zones {}
  set listed [open $results/eco_guarded_nets.txt]
  set nets [open $results/eco_guard_nets.txt w]
  foreach line [split [string trim [read $listed]] "\n"] {
    if {![dict exists $changed [lindex $line 1]]} {
      puts $nets $line
    }
  }
  close $listed
  close $nets
  set routed [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} {
      dict set routed [$inst getName] $inst
    }
  }
  dict for {name unused} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      dict set routed [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set cells [open $results/eco_guard_cells.txt w]
  dict for {name inst} $routed {
    set box [$inst getBBox]
    puts $cells "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $cells
  puts [exec python3 flow/eco_guard.py [file rootname $::env(ECO_START)].def $results/eco_guard_nets.txt \
    $results/eco_guard_zones.txt --clear $results/eco_guard_cells.txt]
  set tech [$db getTech]
  set file [open $results/eco_guard_zones.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line layer x0 y0 x1 y1
    lappend guard_zones [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $file
  puts "ECO: [llength $guard_zones] guard zones"
}
guard_wires

# Global routes, which guide the router for the changed nets
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/eco_congestion.rpt

set ::clock_tree_built 1
read_modes {slow fast} {estimate_parasitics -global_routing}
report_corner_slacks eco_groute

# Repair of the new logic
# Cells that repair adds take the place of fillers too, and their nets are
# routed with the rest of the changed ones.
proc repair_new_logic {round} {
  global block results SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

  # cells that repair added, sized or moved
  set moving [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set moving $name $inst
    }
  }
  set skip [open $results/eco_repair_nets.txt w]
  dict for {name inst} $moving {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        puts $skip [[$iterm getNet] getName]
      }
    }
  }
  close $skip
  write_def $results/eco_repair.def
  blocked_stretches $results/eco_repair.def $results/eco_repair_nets.txt
  filler_runs $moving
  dict for {name inst} $moving {
    place_in_fillers $inst {*}[scan_centre $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement -prefix ECO_REPAIR_${round}_FILLER_ $FILL_CELLS
  global_connect
  check_placement -verbose
  guard_wires
  puts "ECO repair round $round: [dict size $moving] cells added, sized or moved, $::removed_fillers fillers removed"
  return [dict size $moving]
}

repair_new_logic 0

# Detailed routing of what changed, then repair on extracted wires
# The router runs twice a round: with the guard zones, and then without
# them, when it finds the wires sound and counts only what breaks the rules
# (the zones overlap release wires, which the first run counts at its end),
# cures antennas and writes the report. A round of repair follows while
# setup misses eco_setup_target, the ECO's goal of +0.05 ns with 0.05 ns
# for the difference from sign-off's reading, or hold or a limit misses.
set eco_repair_rounds 2
set eco_setup_target 0.1
proc unguard {} {
  global guard_zones
  foreach obstruction $guard_zones {
    odb::dbObstruction_destroy $obstruction
  }
  set guard_zones {}
}
# The router leaves antennas on nets under dont_touch, so the release
# nets that the ECO reroutes are free of it while it runs without the zones.
proc changed_release_nets {touch} {
  global block changed new
  dict for {name unused} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $new $name]} {
      $net setDoNotTouch $touch
    }
  }
}
for {set round 1} {$round <= $eco_repair_rounds + 1} {incr round} {
  detailed_route -skip_antennas -output_drc $results/eco_route_guarded_drc.rpt {*}$routing_layers
  unguard
  changed_release_nets 0
  detailed_route -output_drc $results/eco_route_drc.rpt {*}$routing_layers
  changed_release_nets 1
  extract_like_signoff eco_route_extracted
  report_corner_slacks eco_route_$round
  lassign [worst_slacks] setup hold
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO routed round %d: setup %.3f ns, hold %.3f ns, %d slew and load misses" $round $setup $hold $limits]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $results/eco_route_${round}_setup.rpt
  report_checks -path_delay max -format end -group_path_count 20 > $results/eco_route_${round}_ends.rpt
  if {($setup >= $eco_setup_target && $hold >= 0 && $limits == 0) || $round > $eco_repair_rounds} {
    break
  }
  if {[repair_new_logic $round] == 0} {
    unguard
    break
  }
}

foreach net $fixed_wires {
  $net setWireType ROUTED
}
save_stage eco_route
