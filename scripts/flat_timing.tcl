# Setup and hold of the flat design in one mode at one corner

source scripts/flat_design.tcl
read_final_parasitics $corner [lmap partition $partitions { get_full_name $partition }]

set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
foreach figure [list $setup $hold] {
  if {![string is double -strict $figure] || abs($figure) == Inf} {
    error "no constrained path in $mode at $corner"
  }
}

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat timing %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f): %s" \
  $mode $corner $setup $setup_total $hold $hold_total $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
