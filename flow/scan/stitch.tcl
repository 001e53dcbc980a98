# Scan chain stitch by location, sourced after the first global placement.
# The chain definitions go to $::env(SCAN_CHAIN_FILE).

source flow/scan/clock_roots.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set chain_count 16
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# The net on an output pin, made if the pin is open
proc scan_output_net {block iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [scan_net $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
  }
  return [$iterm getNet]
}

proc scan_reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc scan_place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc scan_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The chain takes a port over from whatever drives it now. A tie cell or
# buffer that is left driving nothing goes.
proc scan_free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {[regexp {^sg13g2_(tie|buf|inv)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
}

# Lockup latch, open while its clock is low, placed by the flop that drives it
proc scan_lockup {block name data clock} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_reset_tie]
  set high [scan_net $block ${name}_reset_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set driver [$data getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [scan_centre [$driver getInst]] x y
    scan_place_near $latch $x $y
    scan_place_near $tie $x $y
  }
  return [scan_output_net $block [$latch findITerm Q]]
}

# Chains flops from a net, and returns the net of the last one's output
proc scan_link {block flops net} {
  foreach flop $flops {
    scan_reconnect [$flop findITerm SCD] $net
    set net [scan_output_net $block [$flop findITerm Q]]
  }
  return $net
}

# Recursive bisection across the longer side, into groups of at most limit
# points {x y payload}
proc scan_clusters {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$limit * int(ceil([llength $points] / double($limit) / 2.0))}]
  concat [scan_clusters [lrange $sorted 0 $half-1] $limit] [scan_clusters [lrange $sorted $half end] $limit]
}

# Flop counts per segment, within one flop of each other
proc scan_targets {total count} {
  set targets {}
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
  }
  return $targets
}

# Cuts units {x y flops}, in their order, into consecutive parts of the
# given flop counts. A unit that crosses a cut is split there if at least its
# first three flops stay together, which keeps every synchronizer whole;
# else it goes where most of it fits.
proc scan_cut {units targets} {
  set parts {}
  set part {}
  set filled 0
  set wanted 0
  foreach target [lrange $targets 0 end-1] {
    incr wanted $target
    while {[llength $units]} {
      set flops [lindex $units 0 2]
      set room [expr {$wanted - $filled}]
      if {[llength $flops] <= $room} {
        lappend part [lindex $units 0]
        incr filled [llength $flops]
        set units [lrange $units 1 end]
      } elseif {$room >= 3} {
        lappend part [list {*}[lrange [lindex $units 0] 0 1] [lrange $flops 0 $room-1]]
        incr filled $room
        set rest [lrange $flops $room end]
        lset units 0 [list {*}[scan_centre [lindex $rest 0]] $rest]
        break
      } else {
        if {$room >= [llength $flops] / 2.0} {
          lappend part [lindex $units 0]
          incr filled [llength $flops]
          set units [lrange $units 1 end]
        }
        break
      }
    }
    lappend parts $part
    set part {}
  }
  lappend parts $units
  return $parts
}

proc scan_flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

proc scan_flops {units} {
  concat {*}[lmap unit $units { lindex $unit 2 }]
}

# Chain numbers in the order of their scan_in pins along an axis, or in
# number order while the pins are not placed
proc scan_port_order {block count axis} {
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] placed x y
    lappend order [list $index [expr {$placed ? ($axis eq "x" ? $x : $y) : $index}]]
  }
  lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }
}

# Scan flops by clock root
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend roots [scan_clock_root [$inst findITerm CLK]] $inst
}

# A flop whose output goes only to the data pin of another flop on the same
# clock is followed by that flop in the chain. This keeps a synchronizer's
# first stage feeding its second stage and nothing else.
set follower {}
set led {}
dict for {root flops} $roots {
  set members {}
  foreach flop $flops { dict set members $flop 1 }
  foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set loads [scan_input_loads $net]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set next [[lindex $loads 0] getInst]
    if {$next eq $flop || ![dict exists $members $next]} continue
    dict set follower $flop $next
    dict set led $next 1
  }
}

# Units of flops that stay together, {x y flops} at the first flop
proc scan_units {flops follower led} {
  set units {}
  set seen {}
  set heads [lmap flop $flops { if {[dict exists $led $flop]} continue; set flop }]
  foreach flop [concat $heads $flops] {
    if {[dict exists $seen $flop]} continue
    set unit {}
    while {![dict exists $seen $flop]} {
      dict set seen $flop 1
      lappend unit $flop
      if {![dict exists $follower $flop]} break
      set flop [dict get $follower $flop]
    }
    lappend units [list {*}[scan_centre [lindex $unit 0]] $unit]
  }
  return $units
}

# Segments: chain number -> list of {clock root, flops}
set chains {}
if {$level eq "ldc_partition"} {
  # Columns from west to east, each run down its west half and up its east
  # half, since the scan pins are on the north edge.
  set root [lindex [dict keys $roots] 0]
  set flops [concat {*}[dict values $roots]]
  set units [lsort -integer -index 0 [scan_units $flops $follower $led]]
  set columns [scan_cut $units [scan_targets [llength $flops] $chain_count]]
  foreach column $columns index [scan_port_order $block $chain_count x] {
    set middle [lindex [lsort -integer [lmap unit $column { lindex $unit 0 }]] [expr {[llength $column] / 2}]]
    set down [lmap unit $column { if {[lindex $unit 0] >= $middle} continue; set unit }]
    set up [lmap unit $column { if {[lindex $unit 0] < $middle} continue; set unit }]
    set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
    dict set chains $index [list [list $root [scan_flops $order]]]
  }
} else {
  # Strips from the scan ports on the west edge east towards partition 3,
  # the register domain first, then the core domain behind a lockup.
  set register_units {}
  set core_units {}
  dict for {root flops} $roots {
    if {[scan_root_port $root] eq "reg_clk"} {
      lappend register_units {*}[scan_units $flops $follower $led]
    } else {
      lappend core_units {*}[scan_units $flops $follower $led]
    }
  }
  set targets [scan_targets [expr {[scan_flop_count $register_units] + [scan_flop_count $core_units]}] $chain_count]
  set register_strips [scan_cut [lsort -integer -index 1 $register_units] \
    [scan_targets [scan_flop_count $register_units] $chain_count]]
  set core_targets [lmap target $targets strip $register_strips { expr {$target - [scan_flop_count $strip]} }]
  set core_strips [scan_cut [lsort -integer -index 1 $core_units] $core_targets]
  foreach register_strip $register_strips core_strip $core_strips index [scan_port_order $block $chain_count y] {
    set segment {}
    foreach strip [list $register_strip $core_strip] {
      set by_root {}
      foreach flop [scan_flops [lsort -integer -index 0 $strip]] {
        dict lappend by_root [scan_clock_root [$flop findITerm CLK]] $flop
      }
      dict for {root flops} $by_root { lappend segment [list $root $flops] }
    }
    dict set chains $index $segment
  }
}

# Partitions by the camera port that feeds them, else by name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldc_partition"} continue
  set camera [dict size $partitions]
  set net [[$inst findITerm cam_valid] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { regexp {^cam(\d)_valid$} [$bterm getName] -> camera }
  }
  dict set partitions $camera $inst
}

# Wiring, and the chain definitions
set definitions [open $::env(SCAN_CHAIN_FILE) w]
puts $definitions "# Scan chains of $level in stitched order"
puts $definitions "VERSION 5.8 ;"
puts $definitions "DESIGN $level ;"
puts $definitions "SCANCHAINS $chain_count ;"
set lengths {}
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  set length 0
  foreach segment [dict get $chains $index] {
    lassign $segment root flops
    set net [scan_link $block $flops $net]
    set name scan_lockup_${index}_$lockups
    set net [scan_lockup $block $name $net $root]
    foreach flop $flops { lappend elements "[$flop getName] ( IN SCD ) ( OUT Q )" }
    lappend elements "$name ( IN D ) ( OUT Q )"
    incr length [llength $flops]
    incr lockups
  }
  dict set lengths $index $length

  puts $definitions "- chain_$index"
  puts $definitions "  + START PIN scan_in\[$index\]"
  puts $definitions "  + ORDERED"
  foreach element $elements { puts $definitions "      $element" }
  if {[dict size $partitions] == 4} {
    set part [dict get $partitions 3]
    scan_reconnect [$part findITerm "scan_in\[$index\]"] $net
    puts $definitions "  + STOP [$part getName] scan_in\[$index\] ;"
    foreach camera {2 1 0} {
      set net [scan_output_net $block [$part findITerm "scan_out\[$index\]"]]
      set part [dict get $partitions $camera]
      scan_reconnect [$part findITerm "scan_in\[$index\]"] $net
    }
    scan_free_output $scan_out
    scan_reconnect [$part findITerm "scan_out\[$index\]"] $scan_out
    puts $definitions "# then through [join [lmap camera {3 2 1 0} { [dict get $partitions $camera] getName }] {, }] to scan_out\[$index\]"
  } elseif {$length > 0} {
    scan_free_output $scan_out
    scan_reconnect [$net getFirstOutput] $scan_out
    odb::dbNet_destroy $net
    puts $definitions "  + STOP PIN scan_out\[$index\] ;"
  }
}
puts $definitions "END SCANCHAINS"
puts $definitions "END DESIGN"
close $definitions

# Scan enable tree over every scan flop, every functional clock gate's test
# pin and whatever else reads scan_en, in clusters of eight by location
# The test controller's own gates make the shift phases and keep their test
# pin as written.
set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock_net ""
set test_clock [$block findBTerm test_clk]
if {$test_clock ne "NULL"} { set test_clock_net [$test_clock getNet] }
set loads [scan_input_loads $scan_enable]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  if {$test_clock_net ne "" && [scan_clock_root [$inst findITerm CLK]] eq $test_clock_net} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} continue
    $test_enable disconnect
    if {[llength [scan_input_loads $net]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  lappend loads $test_enable
}
set points [lmap iterm $loads { list {*}[scan_centre [$iterm getInst]] $iterm }]
set tree_level 0
set buffers 0
while {[llength $points] > 8} {
  set upper {}
  set master [$db findMaster [expr {$tree_level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
  foreach cluster [scan_clusters $points 8] {
    set buffer [odb::dbInst_create $block $master scan_en_buffer_$buffers]
    set net [scan_net $block scan_en_tree_$buffers]
    [$buffer findITerm X] connect $net
    foreach point $cluster { scan_reconnect [lindex $point 2] $net }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]))}]
    scan_place_near $buffer $x $y
    lappend upper [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set points $upper
  incr tree_level
}
foreach point $points { scan_reconnect [lindex $point 2] $scan_enable }

set counts [dict values $lengths]
set runs [lmap unit [scan_units [concat {*}[dict values $roots]] $follower $led] { llength [lindex $unit 2] }]
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops,\
  $lockups lockup latches, scan_en tree of $buffers buffers in $tree_level levels,\
  runs of up to [tcl::mathfunc::max 0 {*}$runs] flops that feed only each other"
