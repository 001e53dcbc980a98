# Insertion delay of core_clk from the block's clock pin to every register
# and memory clock pin, across the hierarchy, at one corner

set limit 5.1

source scripts/flat_design.tcl
read_final_parasitics $corner [lmap partition $partitions { get_full_name $partition }]

# Sinks
# Clock gates are no sinks. A memory's clock pins are taken where core_clk
# reaches them, which leaves out the unused test clock pin.
set sinks [all_registers -clock core_clk -clock_pins]
foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] {
    if {[get_property $pin arrival_max_rise] ne "-INF"} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  error "core_clk reaches no register"
}

# Latest arrival of the rising edge at each sink, with the constraints'
# derates
set latest {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    error "no arrival of core_clk at [get_full_name $pin]"
  }
  lappend latest [list $arrival [get_full_name $pin]]
}
set latest [lsort -real -index 0 $latest]
lassign [lindex $latest 0] minimum first
lassign [lindex $latest end] maximum last

set report [open $::env(CHECK_REPORT) w]
puts $report "# core_clk insertion delay at $corner, latest arrival of the rising edge, ns"
foreach entry $latest {
  puts $report [format "%.3f %s" {*}$entry]
}
close $report

set verdict [expr {$maximum <= $limit ? "PASS" : "FAIL"}]
puts [format "insertion delay %s: %d sinks, max %.3f ns (%s), min %.3f ns (%s), skew %.3f ns, limit %.1f ns: %s" \
  $corner [llength $latest] $maximum $last $minimum $first [expr {$maximum - $minimum}] $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
