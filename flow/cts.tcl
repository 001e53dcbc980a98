# Clock trees, early memory clocks, and timing repair behind the trees

source flow/common.tcl
source flow/settings/$level.tcl

load_stage place {slow fast}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Memory clock pins off the tree
# The tree is balanced over the registers alone. Each memory then takes its
# clock from the tree about memory_clock_lead ahead of the registers, which
# gives the read data that much more time and eases the memories' input hold.
set memory_clocks {}
foreach inst [concat [instances_of $bank_master] [instances_of $fifo_master]] {
  set iterm [$inst findITerm A_CLK]
  lappend memory_clocks $iterm
  $iterm disconnect
}

# Trees
# The cells' fanout limit of 8 binds the clock nets too.
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early memory clocks
# A buffer beside each memory's clock pin takes its clock from a tree cell
# within reach. The tap is picked so that the pin's arrival lands
# memory_clock_lead ahead of the registers' mean, then picked again with
# the error of the last choice, which the tap's wire and the buffer add.
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend register_arrivals $arrival
    }
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set memory_target [expr {$register_arrival - $memory_clock_lead}]

set tree_outputs {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master_name]} {
    set output [$inst findITerm X]
  } elseif {[string match sg13g2_inv_* $master_name]} {
    set output [$inst findITerm Y]
  } else {
    continue
  }
  set net [$output getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set box [$inst getBBox]
      lappend tree_outputs [list $net $arrival [microns [$box xCenter]] [microns [$box yCenter]]]
    }
  }
}

proc nearest_tap {taps x y reach wanted} {
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
      continue
    }
    if {abs($arrival - $wanted) < $best_error} {
      set best $tap
      set best_error [expr {abs($arrival - $wanted)}]
    }
  }
  return $best
}

set taps {}
foreach iterm $memory_clocks {
  set name memory_clock_tap_[llength $taps]
  set pin_x [microns [[$iterm getBBox] xCenter]]
  set pin_y [microns [[$iterm getBBox] yCenter]]
  set tap [nearest_tap $tree_outputs $pin_x $pin_y $memory_tap_reach $memory_target]
  if {$tap eq ""} {
    error "no clock tree cell within $memory_tap_reach um of [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [dbu $pin_x] [dbu $pin_y]
  $buffer setPlacementStatus PLACED
  lappend taps [list $iterm $buffer $tap $pin_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set pass 0} {$pass < $memory_tap_passes} {incr pass} {
  set next {}
  foreach entry $taps {
    lassign $entry iterm buffer tap pin_x pin_y
    set pin [get_pins [[$iterm getInst] getName]/A_CLK]
    set error [expr {[get_property $pin arrival_max_rise] - $memory_target}]
    if {abs($error) > $memory_tap_tolerance} {
      set tap [nearest_tap $tree_outputs $pin_x $pin_y $memory_tap_reach [expr {[lindex $tap 1] - $error}]]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $tap 0]
    }
    lappend next [list $iterm $buffer $tap $pin_x $pin_y]
  }
  set taps $next
  estimate_parasitics -placement
}

foreach entry $taps {
  set pin [get_pins [[[lindex $entry 0] getInst] getName]/A_CLK]
  puts [format "Memory clock: %s at %.3f ns, registers at %.3f ns on average" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] $register_arrival]
}

# Constraints again behind the trees
# Port budgets count from the mean arrival at the registers, which the
# constraints read only once the trees are built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/cts_hold.rpt

save_stage cts
