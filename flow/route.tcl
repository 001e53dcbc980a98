# Routing: antenna cells at block pins, global route, repair, fillers and detailed route

source flow/common.tcl
source flow/settings/$level.tcl

load_stage cts {slow fast}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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
set_thread_count $ROUTE_THREADS
detailed_route -output_drc $results/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# Repair on extracted wires
# Setup reads worse on the routed layout than on global routes. Each round
# is extracted, repaired, routed again and kept only if it gains. Every net
# is extracted exactly, as in the final stage, or the rounds stop short.
repair_routed_timing -setup_margin $SETUP_SLACK_MARGIN -hold_margin $HOLD_SLACK_MARGIN \
  -extract_args [list -ext_model_file $EXTRACTION_RULES -exact] \
  -design_args [list -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN] \
  -route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
report_corner_slacks route

save_stage route
