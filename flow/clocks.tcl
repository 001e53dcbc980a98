# Clock structure shared by the clock tree stages of both levels

# Group clock muxes of the test controller, found from the clock ports: a
# dict of partition_muxes (partition and mux pairs, west to east), core_mux,
# reg_mux and phase_gates (the gate that drives each mux's test input).
proc clock_muxes {partition_master} {
  set block [ord::get_db_block]
  set partition_muxes {}
  set core_mux ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "A0"} {
      continue
    }
    set mux [$iterm getInst]
    set partition ""
    foreach load [[[$mux findITerm X] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $partition_master} {
        set partition [$load getInst]
      }
    }
    if {$partition eq ""} {
      set core_mux $mux
    } else {
      lappend partition_muxes [list $partition $mux [lindex [$partition getLocation] 0]]
    }
  }
  set reg_mux ""
  foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
      set reg_mux [$iterm getInst]
    }
  }
  if {[llength $partition_muxes] != 4 || $core_mux eq "" || $reg_mux eq ""} {
    error "expected 4 partition clock muxes, a core mux and a register mux on the clock ports"
  }
  set partition_muxes [lmap entry [lsort -integer -index 2 $partition_muxes] { lrange $entry 0 1 }]
  set phase_gates [dict create]
  foreach mux [concat [lmap entry $partition_muxes { lindex $entry 1 }] $core_mux $reg_mux] {
    dict set phase_gates $mux [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
  }
  return [dict create partition_muxes $partition_muxes core_mux $core_mux reg_mux $reg_mux \
    phase_gates $phase_gates]
}

# Fixes a cell in the row nearest a point, centred on it as far as the
# sites allow (microns).
proc fix_cell_at {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [expr {[dbu $x] - $width / 2}]
  set bottom [expr {[dbu $y] - $height / 2}]
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $bottom)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at $x $y"
  }
  set site_width [[$best getSite] getWidth]
  set origin_x [lindex [$best getOrigin] 0]
  set left [expr {$origin_x + round(double($left - $origin_x) / $site_width) * $site_width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [[$best getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# A root net and every net behind the clock gates, buffers and inverters
# that it drives
proc gated_clock_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_buf_} $master_name]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_} $master_name]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

# The partition's own insertion delay at a corner, from the latest clock
# tree arc on the clock pin of its timing view, at the clock's slew there
proc partition_insertion {corner slew} {
  global cell_corner
  set path [partition_views]/ldc_partition_$cell_corner($corner).lib
  set file [open $path]
  set text [read $file]
  close $file
  set arc {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp $arc $text -> template values]} {
    error "no max_clock_tree_path arc in $path"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
    error "no template $template in $path"
  }
  set index [split [string map {" " ""} $index] ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Latest rising arrival at a pin, slow corner
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Mean arrival over the register clock pins of one clock tree
# Memories and blocks are no registers here. With a root net given, only
# registers whose clock comes from that net count.
proc register_mean_arrival {{root ""}} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {$root ne "" && [clock_root_of [get_full_name $pin]] ne $root} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no register arrivals under [expr {$root eq "" ? "any clock" : $root}]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The net that a clock pin's tree starts from: the clock is followed back
# through buffers, inverters and clock gates to a mux, a port or logic.
proc clock_root_of {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master_name]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set input A
    } else {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

# Block outlines with their halos, in microns
proc block_keepouts {halo} {
  lassign $halo halo_x halo_y
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
        [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
    }
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      return 1
    }
  }
  return 0
}

# An L-shaped way from one point to another whose corner stands clear of blocks
proc clear_corner_path {x0 y0 x1 y1 keepouts} {
  if {![inside_any $x0 $y1 $keepouts]} {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  return [list $x0 $y0 $x1 $y0 $x1 $y1]
}

# Clock buffers along a path of waypoints, at most step apart, the first at
# the path's start. The chain is driven from source (a net) and the net that
# its last buffer drives is returned. Cells are placed where they belong and
# legalized later.
proc clock_chain {source points step master prefix} {
  set block [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $master]
  set half_width [expr {[microns [$db_master getWidth]] / 2.0}]
  set half_height [expr {[microns [$db_master getHeight]] / 2.0}]

  set places [list [lrange $points 0 1]]
  set travelled 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$step - $travelled}]
    while {$along < $length} {
      set share [expr {$along / $length}]
      lappend places [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set along [expr {$along + $step}]
    }
    set travelled [expr {$length - ($along - $step)}]
  }

  set net $source
  foreach place $places {
    lassign $place x y
    set count [clock_cell_count $prefix]
    set buffer [odb::dbInst_create $block $db_master ${prefix}_$count]
    # A net named as an instance reads as that instance's pin in SPEF.
    set output [odb::dbNet_create $block ${prefix}_net_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [dbu [expr {$x - $half_width}]] [dbu [expr {$y - $half_height}]]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# Counter for the names of the cells that one prefix makes
proc clock_cell_count {prefix} {
  global clock_cells
  if {![info exists clock_cells($prefix)]} {
    set clock_cells($prefix) 0
  }
  return [incr clock_cells($prefix)]
}

# Delay cells ahead of clock pins, one round at a time, until every pin's
# arrival is within tolerance below its target. Each round takes the
# slowest cell of pad_cells (a list of cells and their rough delays, slow
# corner) that the pin's gap holds. Pins arriving later than their target
# are left as they are and reported.
# targets: a dict of pin name to arrival.
proc pad_clock_pins {targets pad_cells tolerance rounds prefix} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set early {}
    dict for {name target} $targets {
      set gap [expr {$target - [pin_arrival $name]}]
      if {$gap > $tolerance} {
        lappend early $name $gap
      }
    }
    if {![llength $early]} {
      break
    }
    foreach {name gap} $early {
      set master [lindex $pad_cells end-1]
      foreach {cell delay} $pad_cells {
        if {$delay <= $gap} {
          set master $cell
          break
        }
      }
      lassign [split $name /] inst_name term_name
      set iterm [[$block findInst $inst_name] findITerm $term_name]
      set box [$iterm getBBox]
      # A kept net or cell takes no new cell, so both are freed for the
      # insertion and kept again after it.
      set net [$iterm getNet]
      set inst [$iterm getInst]
      set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      set count [clock_cell_count $prefix]
      insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
        -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      $net setDoNotTouch [lindex $kept 0]
      $inst setDoNotTouch [lindex $kept 1]
    }
    estimate_parasitics -placement
  }
  dict for {name target} $targets {
    puts [format "Clock pin %s: %.3f ns, target %.3f ns" $name [pin_arrival $name] $target]
  }
}

# The cells and nets that clock_chain and pad_clock_pins made under a prefix
proc clock_cells_named {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc keep_clock_cells {prefixes} {
  foreach prefix $prefixes {
    foreach inst [clock_cells_named $prefix] {
      set_dont_touch [get_cells [$inst getName]]
      set net [[$inst findITerm X] getNet]
      $net setSigType CLOCK
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Early memory clocks
# Each memory's clock pin gets a chain of its own, behind one buffer at the
# root of the register tree, which keeps it clear of the tree's balancing.
# The chain is padded later, by pad_memory_clocks, until the pin leads the
# registers.
proc memory_clock_chains {memory_pins root_net root_x root_y step master prefix} {
  global MACRO_PLACE_HALO
  set keepouts [block_keepouts $MACRO_PLACE_HALO]
  set root [clock_chain $root_net [list $root_x $root_y] $step $master $prefix]
  foreach iterm $memory_pins {
    set box [$iterm getBBox]
    set pin_x [microns [$box xCenter]]
    set pin_y [microns [$box yCenter]]
    set end [clock_chain $root [clear_corner_path $root_x $root_y $pin_x $pin_y $keepouts] $step $master $prefix]
    $iterm connect $end
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

proc pad_memory_clocks {memory_pins lead pad_cells tolerance prefix {root ""}} {
  set registers [register_mean_arrival $root]
  set targets {}
  foreach iterm $memory_pins {
    dict set targets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$registers - $lead}]
  }
  pad_clock_pins $targets $pad_cells $tolerance 12 $prefix
  puts [format "Registers at %.3f ns on average, memories %.2f ns ahead" $registers $lead]
}

# Largest fanout among the nets of a buffer tree, and its buffers and inverters
proc tree_fanout {root_net} {
  set worst 0
  set buffers 0
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master_name]} {
          incr buffers
          lappend next [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master_name]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      set worst [expr {max($worst, $loads)}]
    }
    set nets $next
  }
  return [list $worst $buffers]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

# Groups of at most size points, {x y ...} each, by halving the set across
# its longer side until every part is small enough
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  # Halves keep whole groups where they can, so that few groups are short.
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  if {$half == 0} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_points [lrange $sorted $half end] $size]]
}

# One buffer for each group of at most size points {x y iterm}, placed at
# the group's centre; returns the buffers' inputs as points
proc buffer_groups {points size master prefix} {
  set block [ord::get_db_block]
  set upper {}
  foreach group [split_points $points $size] {
    set count [clock_cell_count $prefix]
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    [$buffer findITerm X] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    $buffer setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend upper [list $x $y [$buffer findITerm A]]
  }
  return $upper
}

# Test port trees
# Placement repairs leave scan_en and test_mode, which are constant in
# functional mode, as long strings of small buffers and inverters. Under
# case analysis the repairs no longer see their slew, and scan_en is too
# slow for capture. A port's net is taken down to its loads and built
# again: a buffer at the port, then clusters of at most cluster_size scan
# enable pins (SCE) by location, level by level. Loads behind an odd
# number of inverters keep an inverter of their own.
# Every other load is logic that the port steers, such as the test
# controller's phase gate enables, which are clocked by test_clk itself
# and have only a little of the cycle. Those within reach of the port hang
# on its buffer, and farther ones (the partitions' pins, the memories'
# enables, the clock muxes) get a chain of their own from it.
proc rebuild_port_tree {port_name cluster_size leaf_master upper_master prefix reach step} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set root_net [$port getNet]

  set leaves {}
  set tree_cells {}
  set queue [list $root_net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        lappend tree_cells $inst
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        lappend queue [$output getNet] [expr {$kind eq "buf" ? $parity : 1 - $parity}]
      } else {
        lappend leaves [list $iterm $parity]
      }
    }
  }
  foreach inst $tree_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach leaf $leaves {
    lassign $leaf iterm parity
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }

  global MACRO_PLACE_HALO
  set keepouts [block_keepouts $MACRO_PLACE_HALO]
  set box [$port getBBox]
  set port_x [microns [$box xCenter]]
  set port_y [microns [$box yCenter]]
  set root [clock_chain $root_net [list $port_x $port_y] 1.0 $upper_master $prefix]
  $root setSigType SIGNAL
  foreach parity {0 1} {
    set points {}
    set others {}
    foreach leaf $leaves {
      lassign $leaf iterm leaf_parity
      if {$leaf_parity != $parity} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        lappend points [concat [iterm_point $iterm] [list $iterm]]
      } else {
        lappend others $iterm
      }
    }
    if {![llength $points] && ![llength $others]} {
      continue
    }
    set source $root
    if {$parity} {
      set master [[ord::get_db] findMaster [string map {buf inv} $upper_master]]
      set inverter [odb::dbInst_create $block $master ${prefix}_inverter]
      set source [odb::dbNet_create $block ${prefix}_inverted]
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect $source
      $inverter setLocation [dbu $port_x] [dbu $port_y]
      $inverter setPlacementStatus PLACED
    }
    # Far loads get their chains first, and the chains' first buffers join
    # the nearby loads beside the port.
    set near {}
    foreach iterm $others {
      lassign [iterm_point $iterm] x y
      if {abs($x - $port_x) + abs($y - $port_y) > $reach} {
        set start [odb::dbNet_create $block ${prefix}_chain_[clock_cell_count ${prefix}_chain]]
        $iterm connect [clock_chain $start [clear_corner_path $port_x $port_y $x $y $keepouts] \
          $step $upper_master $prefix]
        set first [lindex [$start getITerms] 0]
        $first disconnect
        odb::dbNet_destroy $start
        lappend near [list $port_x $port_y $first]
      } else {
        lappend near [concat [iterm_point $iterm] [list $iterm]]
      }
    }
    set master [[ord::get_db] findMaster $leaf_master]
    while {[llength $points] > $cluster_size} {
      set points [buffer_groups $points $cluster_size $master $prefix]
      set master [[ord::get_db] findMaster $upper_master]
    }
    # The port buffer drives the tree's top and the nearby loads, which get
    # buffers of their own where they are too many.
    set master [[ord::get_db] findMaster $upper_master]
    while {[llength $points] + [llength $near] > $cluster_size} {
      if {[llength $near] > 1} {
        set near [buffer_groups $near $cluster_size $master $prefix]
      } else {
        set points [buffer_groups [concat $points $near] $cluster_size $master $prefix]
        set near {}
      }
    }
    foreach point [concat $points $near] {
      [lindex $point 2] connect $source
    }
  }
  # The tree's cells are kept, and its nets stay free for repeaters where
  # a long net needs them.
  foreach inst [clock_cells_named $prefix] {
    set_dont_touch [get_cells [$inst getName]]
    [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] setSigType SIGNAL
  }
  global_connect
  detailed_placement
}
