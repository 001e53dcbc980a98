# Hold buffers as a share of cell area. The flow repairs hold in every
# mode, and each session here repairs once more in one mode on the previous
# session's database, func, then shift, then capture, so that what a mode
# still needs is counted too. The capture session, the last, judges the sum.

source flow/common.tcl
source flow/settings/$level.tcl

set limit 2.0
set mode $::env(CHECK_MODE)
set from $::env(CHECK_FROM)
set to $::env(CHECK_TO)

read_corners {slow fast}
read_db $from

# Clocks are propagated from the clock tree stage on, as in the flow.
set tree [expr {$::env(CHECK_STAGE) ni {floorplan pdn place}}]
set ::clock_tree_built $tree
read_sdc constraints/$level/$mode.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_corner_rc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# The repair names every buffer that it inserts hold<number>.
proc hold_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Parasitics are estimated from the placement at every stage, as for the
# flow's own repairs before routing.
set before [llength [hold_buffers]]
estimate_parasitics -placement
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
set buffers [hold_buffers]
write_db $to

set hold_area [area_of $buffers]
set share [expr {100.0 * $hold_area / [cell_area]}]
puts [format "hold repair %s %s: %d hold buffers before, %d after, worst hold slack %.3f ns" \
  $level $mode $before [llength $buffers] [worst_slack -min]]

if {$mode eq "capture"} {
  set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
  puts [format "hold buffers %s: %d buffers, %.0f um2 of %.0f um2 cell area, %.2f%%, limit %.1f%%: %s" \
    $level [llength $buffers] $hold_area [cell_area] $share $limit $verdict]
  if {$verdict ne "PASS"} {
    exit 1
  }
}
