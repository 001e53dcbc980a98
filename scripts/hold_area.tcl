# Hold buffers on the checked layout as a share of its cell area
#
# The flow repairs hold with every mode and corner loaded, and names each
# buffer that it inserts hold<number>, so the buffers on the layout are
# every one that hold repair added in any mode and kept. The layout is
# counted as it stands: a repair here would time on estimated wires, take
# cells out to make room and judge a layout that the flow never built.

source flow/common.tcl

set limit [expr {[info exists ::env(CHECK_HOLD_LIMIT)] ? $::env(CHECK_HOLD_LIMIT) : 2.0}]

read_db $results/$::env(CHECK_STAGE).odb

set count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr count
  }
}

set total [cell_area]
set share [expr {100.0 * $hold_area / $total}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "hold buffers %s %s: %d buffers, %.0f um2 of %.0f um2 cell area, %.2f%%, limit %.1f%%: %s" \
  $level $::env(CHECK_STAGE) $count $hold_area $total $share $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
