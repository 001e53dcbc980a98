# Routing: antenna cells at block pins, global route, repair, fillers and detailed route

source flow/common.tcl
source flow/settings/$level.tcl

load_stage cts {slow fast}
set ::clock_tree_built 1
read_modes {slow fast} {estimate_parasitics -placement}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Antenna cells at partition pins
# The partition's abstract carries no antenna figures, so the router can't
# see the gates behind its inputs or the driver behind its outputs. A diode
# goes beside every partition input and beside every gate that a partition
# output reaches.
set diode_master [[ord::get_db] findMaster $ANTENNA_CELL]
set diode_width [$diode_master getWidth]
set diodes 0
foreach partition [instances_of $partition_master] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set guarded [list $iterm]
    } else {
      set guarded {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend guarded $load
        }
      }
    }
    # A kept net, such as the scan enable tree, is freed for the diode.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach pin $guarded {
      set box [$pin getBBox]
      set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {[$box xCenter] - $diode_width / 2}] [$box yCenter]
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $kept
  }
}
if {$diodes} {
  puts "Antenna cells at partition pins: $diodes"
  global_connect
  detailed_placement
}

# Global route
# Lower layers give up part of their capacity, which spreads the wires
# upward and shortens detailed routing.
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks groute
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/groute_setup.rpt

# Antennas on the global routes
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose

# Fillers
# Plain fillers only: the kit's decap cells break Metal1 spacing. They go in
# before detailed routing, so the router sees them.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Detailed route
set routing_layers [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
detailed_route -output_drc $results/route_drc.rpt {*}$routing_layers

# Repair on extracted wires
# Each round extracts the routed layout as sign-off does, repairs limits,
# setup and hold in every mode and corner, and routes what changed. The
# rounds end once nothing fails and setup keeps the project's margin.
set routed_setup_margin 0.05
for {set round 1} {$round <= $ROUTED_REPAIR_ROUNDS + 1} {incr round} {
  extract_like_signoff route_extracted
  report_corner_slacks route_$round
  lassign [worst_slacks] setup hold
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Routed round %d: setup %.3f ns, hold %.3f ns, %d slew and load misses" $round $setup $hold $limits]
  if {($setup >= $routed_setup_margin && $hold >= 0 && $limits == 0) || $round > $ROUTED_REPAIR_ROUNDS} {
    break
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
  detailed_placement
  global_route -end_incremental
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose
  detailed_route -output_drc $results/route_drc.rpt {*}$routing_layers
}

save_stage route
