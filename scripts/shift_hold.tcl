# Shift timing of every phase crossing of the chains, on the flat design

source scripts/flat_design.tcl
read_final_parasitics $corner [lmap partition $partitions { get_full_name $partition }]

# A hold margin on every clock, to see the check fail
set margin 0.0
if {[info exists ::env(CHECK_HOLD_MARGIN_NS)]} {
  set margin $::env(CHECK_HOLD_MARGIN_NS)
  foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {0.05 + $margin}] $clock
  }
}

# Chains of each level, in shift order
proc read_chains {path} {
  set file [open $path]
  set chains {}
  set cells {}
  foreach line [split [read $file] \n] {
    if {[regexp {^- (\S+)} $line -> name]} {
      set cells {}
    } elseif {[regexp {^\s+(\S+) \( IN (\S+) \)} $line -> cell pin]} {
      lappend cells $cell $pin
    } elseif {[regexp {\+ STOP} $line]} {
      lappend chains $cells
    }
  }
  close $file
  return $chains
}
set top_chains [read_chains $results/scan_chains.def]
set partition_chains [read_chains $::env(CHECK_PARTITION_RESULTS)/scan_chains.def]
if {[llength $top_chains] == 0 || [llength $top_chains] != [llength $partition_chains]} {
  error "[llength $top_chains] top chains against [llength $partition_chains] partition chains"
}

# The worst path between two points, as a list of slack, hold buffers,
# delay cells and the path's start
proc worst_path {delay from to} {
  set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set buffers {}
  set delays {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[regexp {(^|/)hold\d+$} $name]} {
      lappend buffers $name
    }
    if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      lappend delays $name
    }
  }
  return [list [get_property $end slack] [llength [lsort -unique $buffers]] [llength [lsort -unique $delays]] \
    [get_full_name [get_property $end startpoint]]]
}

# Crossings
# Each row is a crossing with the launching and capturing element of every
# chain: a cell (for its clock pin), a port, or a pin.
set rows {}
set chain 0
foreach cells $top_chains partition_cells $partition_chains {
  set lockups [lsearch -all -glob $cells scan_lockup_*]
  if {[llength $lockups] != 2} {
    error "chain $chain has [llength $lockups] lockup latches at the top, expected 2"
  }
  lassign $lockups middle end
  set first_partition [lindex $partition_cells 0]
  set partition_lockup [lindex $partition_cells end-1]
  set pin {{cell pin} { get_pins $cell/$pin }}
  lappend rows [list "scan_in to the top's first register" phase4 \
    [get_ports "scan_in\[$chain\]"] [apply $pin [lindex $cells 0] [lindex $cells 1]]]
  lappend rows [list "register tree into its lockup" lockup \
    [get_cells [lindex $cells $middle-2]] [get_pins [lindex $cells $middle]/D]]
  lappend rows [list "lockup to the core tree" phase4 \
    [get_cells [lindex $cells $middle]] [apply $pin [lindex $cells $middle+2] [lindex $cells $middle+3]]]
  lappend rows [list "top segment into its lockup" lockup \
    [get_cells [lindex $cells $end-2]] [get_pins [lindex $cells $end]/D]]
  lappend rows [list "top to partition 3" "phase 4 to 3" \
    [get_cells [lindex $cells $end]] [apply $pin u_part3/$first_partition [lindex $partition_cells 1]]]
  foreach from {3 2 1 0} {
    lappend rows [list "partition $from into its lockup" lockup \
      [get_cells u_part$from/[lindex $partition_cells end-3]] [get_pins u_part$from/$partition_lockup/D]]
    if {$from > 0} {
      set to [expr {$from - 1}]
      lappend rows [list "partition $from to partition $to" "phase $from to $to" \
        [get_cells u_part$from/$partition_lockup] [apply $pin u_part$to/$first_partition [lindex $partition_cells 1]]]
    }
  }
  lappend rows [list "partition 0 to scan_out" "phase 0 to port" \
    [get_cells u_part0/$partition_lockup] [get_ports "scan_out\[$chain\]"]]
  incr chain
}

# Table
set order {}
foreach row $rows {
  lassign $row name kind from to
  if {![dict exists $order $name]} {
    dict set order $name [dict create kind $kind hold Inf hold_chain {} setup Inf buffers 0 most 0 delays 0 \
      paths 0 missing 0]
  }
  set chain [dict get $order $name paths]
  set hold [worst_path min $from $to]
  set setup [worst_path max $from $to]
  if {$hold eq {} || $setup eq {}} {
    dict set order $name missing [expr {[dict get $order $name missing] + 1}]
    continue
  }
  lassign $hold slack buffers delays
  dict set order $name paths [expr {$chain + 1}]
  if {$slack < [dict get $order $name hold]} {
    dict set order $name hold $slack
    dict set order $name hold_chain [lindex $hold 3]
  }
  dict set order $name setup [expr {min([dict get $order $name setup], [lindex $setup 0])}]
  dict set order $name buffers [expr {[dict get $order $name buffers] + $buffers}]
  dict set order $name most [expr {max([dict get $order $name most], $buffers)}]
  dict set order $name delays [expr {[dict get $order $name delays] + $delays}]
}

set lines {}
lappend lines [format "Shift timing of the chain crossings, %s corner, flat, hold margin %.3f ns" $corner $margin]
lappend lines [format "%-36s %-14s %6s %9s %9s %8s %8s %7s  %s" crossing clocks paths hold_ns setup_ns \
  hold_bufs max_path delays worst_hold_from]
set failed 0
dict for {name row} $order {
  dict with row {
    lappend lines [format "%-36s %-14s %6d %9.3f %9.3f %8d %8d %7d  %s" $name $kind $paths $hold $setup \
      $buffers $most $delays $hold_chain]
    if {$missing > 0} {
      lappend lines "FAIL $name: no timed path in $missing chains"
      incr failed
    } elseif {$hold < 0 || $setup < 0} {
      lappend lines "FAIL $name: hold $hold ns, setup $setup ns"
      incr failed
    }
  }
}
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "shift hold: [dict size $order] crossings over [llength $top_chains] chains at $corner, [expr {$failed ? "$failed failed" : "all met"}]"
if {$failed} {
  exit 1
}
