# Top clock trunk, shift phase lines, trees behind the group muxes, early memory clocks and timing repair

source flow/common.tcl
source flow/settings/$level.tcl
source flow/clocks.tcl

load_stage place {slow fast}
read_sdc $::env(FLOW_SDC)
set_corner_rc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

set muxes [clock_muxes $partition_master]
set core_mux [dict get $muxes core_mux]
set reg_mux [dict get $muxes reg_mux]
set phase_gates [dict get $muxes phase_gates]
set partitions [lmap entry [dict get $muxes partition_muxes] { lindex $entry 0 }]
set partition_muxes [lmap entry [dict get $muxes partition_muxes] { lindex $entry 1 }]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Memory clock pins off the tree
set memory_clocks {}
foreach inst [concat [instances_of $bank_master] [instances_of $fifo_master]] {
  set iterm [$inst findITerm A_CLK]
  lappend memory_clocks $iterm
  $iterm disconnect
}

# Trunk lines
# The core trunk and the shift phase lines run east-west in the logic strip
# north of the line-delay macros, the trunk midway between their halos and
# the last row and the phases midway between the halos and the trunk.
lassign $MACRO_PLACE_HALO halo_x halo_y
set strip_south 0.0
foreach inst [instances_of $bank_master] {
  set strip_south [expr {max($strip_south, [microns [[$inst getBBox] yMax]] + $halo_y)}]
}
set strip_north 0.0
foreach row [$block getRows] {
  set strip_north [expr {max($strip_north, [microns [[$row getBBox] yMax]])}]
}
set trunk_y [expr {($strip_south + $strip_north) / 2.0}]
set phase_y [expr {($strip_south + $trunk_y) / 2.0}]

# Core clock trunk
# An H-tree from the core clock pin: the root buffer under the pin drives
# the core mux and two branches, to the midpoints of the west and east
# pairs of partitions, and each branch drives two leaves down to the clock
# muxes of its pair. Every way from the pin to a partition mux is as long.
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
foreach mux [concat $partition_muxes $core_mux] {
  [$mux findITerm A0] disconnect
}
set root_x [microns [[$core_port getBBox] xCenter]]
set root [clock_chain $core_net [list $root_x $trunk_y] $trunk_step $trunk_buffer core_trunk]
[$core_mux findITerm A0] connect $root

foreach pair {0 1} {
  set west [lindex $partition_muxes [expr {2 * $pair}]]
  set east [lindex $partition_muxes [expr {2 * $pair + 1}]]
  set middle [expr {([lindex [pin_point [$west findITerm A0]] 0] + [lindex [pin_point [$east findITerm A0]] 0]) / 2.0}]
  set branch [clock_chain $root [list $root_x $trunk_y $middle $trunk_y] $trunk_step $trunk_buffer core_trunk]
  foreach mux [list $west $east] {
    lassign [pin_point [$mux findITerm A0]] x y
    set leaf [clock_chain $branch [list $middle $trunk_y $x $trunk_y $x $y] $trunk_step $trunk_buffer core_trunk]
    [$mux findITerm A0] connect $leaf
  }
}

# Shift phase lines
# Each phase runs from its gate at the west end, up to the phase line and
# along it, then down to its mux's test input. Phase 4 also reaches the
# register mux, which stands beside the gates.
foreach mux [concat $partition_muxes $core_mux] {
  set gate [dict get $phase_gates $mux]
  set test_input [$mux findITerm A1]
  set phase_net [$test_input getNet]
  $test_input disconnect
  lassign [pin_point [$gate findITerm GCLK]] gate_x gate_y
  lassign [pin_point $test_input] x y
  set end [clock_chain $phase_net [list $gate_x $gate_y $gate_x $phase_y $x $phase_y $x $y] \
    $trunk_step $phase_buffer shift_phase]
  $test_input connect $end
}
# Test clock root
# The ring counter and the phase gates are too few sinks for the tree
# builder, so one buffer beside the gates drives them and one the ring
# counter, which is padded later to the groups' arrival in capture.
set test_net [[$block findBTerm test_clk] getNet]
set gate_pins {}
set ring_pins {}
foreach iterm [$test_net getITerms] {
  if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins [pin_name $iterm]
  } else {
    lappend ring_pins [pin_name $iterm]
  }
}
foreach group [list $gate_pins $ring_pins] {
  set points [lmap name $group { lassign [split $name /] inst term; pin_point [[$block findInst $inst] findITerm $term] }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  insert_buffer -buffer_cell $phase_buffer -load_pins [get_pins $group] -location [list $x $y] \
    -buffer_name test_clock_root -net_name test_clock_root_net
}
lassign [split [lindex $ring_pins 0] /] ring_inst ring_term
set ring_buffer [[[[$block findInst $ring_inst] findITerm $ring_term] getNet] getFirstOutput]
set ring_input [[$ring_buffer getInst] getName]/A
global_connect
detailed_placement
keep_clock_cells {core_trunk shift_phase test_clock_root}

# Wide trunk wires
# The trunk and the phase lines run up to 5 mm along the band, and the
# phase lines set the test clocks' latency, against which scan_en has
# little of the cycle in capture. Twice the width and spacing roughly
# halves their wires' resistance.
create_ndr -name trunk_wire -width *2 -spacing *2
foreach inst [concat [clock_cells_named core_trunk] [clock_cells_named shift_phase]] {
  assign_ndr -ndr trunk_wire -net [[[$inst findITerm X] getNet] getName]
}

# Trees behind the muxes
# Only the listed nets get trees, so every net behind a clock gate of the
# core or register domain is listed too. The partition muxes drive their
# partitions' pins directly. The trees behind the clock gates are built
# first, so that the root trees see their delay and balance against it.
# Built in one call, the gated registers came about 0.5 ns after the
# others, and hold repair took 3.8% of the cell area (run 010).
set core_root [[$core_mux findITerm X] getNet]
set register_root [[$reg_mux findITerm X] getNet]
set gated_nets {}
foreach net [concat [gated_clock_nets $core_root] [gated_clock_nets $register_root]] {
  if {$net ne $core_root && $net ne $register_root} {
    lappend gated_nets [$net getName]
  }
}
# A gate's tree takes small buffers and one cluster as wide as its few
# registers spread. With the root trees' buffers, each of the 782 gates
# got a 16x root buffer and two or three 8x leaves, and the clock trees
# were the largest growth of the top's cell area (run 022).
clock_tree_synthesis -clk_nets $gated_nets -buf_list $gated_buffers -root_buf $gated_root_buffer \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $gated_cluster_diameter
clock_tree_synthesis -clk_nets [list [$core_root getName] [$register_root getName]] \
  -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition muxes in step
# The trunk's leaves differ a little in load and legalized places, so the
# earlier muxes are padded to the latest.
set partition_inputs [lmap mux $partition_muxes { pin_name [$mux findITerm A0] }]
set latest [tcl::mathfunc::max {*}[lmap name $partition_inputs { pin_arrival $name }]]
set targets {}
foreach name $partition_inputs {
  dict set targets $name $latest
}
pad_clock_pins $targets $clock_pad_cells $balance_tolerance 12 core_trunk_pad

# Top registers against partition registers
# A partition's registers see the clock at its pin plus the partition's own
# insertion delay, which its timing view gives. The side that is early is
# padded at its mux inputs until the top's registers and the partitions'
# registers meet on average. Setup repair moves the top's tree a little,
# so this runs again after it.
set partition_pins [lmap partition $partitions { expr {"[$partition getName]/clk"} }]
set pin_slew [get_property [get_pins [lindex $partition_pins 0]] slew_max_rise]
set insertion [partition_insertion slow $pin_slew]

proc balance_top_and_partitions {} {
  global insertion partition_pins partition_inputs core_mux core_root clock_pad_cells balance_tolerance
  set partition_mean [expr {[tcl::mathop::+ {*}[lmap name $partition_pins { pin_arrival $name }]] \
    / [llength $partition_pins] + $insertion}]
  set top_mean [register_mean_arrival [$core_root getName]]
  set gap [expr {$partition_mean - $top_mean}]
  puts [format "Partition registers at %.3f ns (insertion %.3f ns), top registers at %.3f ns" \
    $partition_mean $insertion $top_mean]
  set targets {}
  if {$gap > 0} {
    set name [pin_name [$core_mux findITerm A0]]
    dict set targets $name [expr {[pin_arrival $name] + $gap}]
  } else {
    foreach name $partition_inputs {
      dict set targets $name [expr {[pin_arrival $name] - $gap}]
    }
  }
  pad_clock_pins $targets $clock_pad_cells $balance_tolerance 24 core_trunk_pad
  keep_clock_cells core_trunk_pad
}

balance_top_and_partitions

# Early memory clocks
# Each memory gets its own chain from the core mux, padded once setup
# repair has settled the registers, until it leads the top's registers by
# memory_clock_lead.
lassign [pin_point [$core_mux findITerm X]] mux_x mux_y
memory_clock_chains $memory_clocks $core_root $mux_x $mux_y $memory_chain_step $memory_buffer memory_clock
keep_clock_cells memory_clock

# Scan enable tree
rebuild_port_tree scan_en $CTS_CLUSTER_SIZE $scan_leaf_buffer $scan_root_buffer scan_enable \
  $scan_direct_reach $scan_chain_step

# Test mode net
# test_mode runs from the west edge to every group clock mux and partition.
rebuild_port_tree test_mode $CTS_CLUSTER_SIZE $scan_leaf_buffer $scan_root_buffer test_mode_tree \
  $scan_direct_reach $scan_chain_step

# Long nets of both trees get the trunk's wide wires, since scan_en must
# cross the band to partition 3 within the capture cycle.
foreach inst [concat [clock_cells_named scan_enable] [clock_cells_named test_mode_tree]] {
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set net [$output getNet]
  set box [$output getBBox]
  foreach load [$net getITerms] {
    set load_box [$load getBBox]
    if {abs([$load_box xCenter] - [$box xCenter]) + abs([$load_box yCenter] - [$box yCenter]) > [dbu $wide_net_length]} {
      assign_ndr -ndr trunk_wire -net [$net getName]
      break
    }
  }
}

# Constraints again behind the trees
# Port budgets count from the mean arrival at the registers, which the
# constraints read only once the trees are built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
balance_top_and_partitions

# Test clocks in step with the functional ones
# In capture every group runs on test_clk through its own phase gate. Each
# mux's test input is padded so that the groups keep their functional
# offsets: a partition mux behind the core mux by as much as on its
# functional input, and the register mux so that its tree ends where the
# core tree does.
set core_input [pin_name [$core_mux findITerm A0]]
set register_input [pin_name [$reg_mux findITerm A0]]
set top_mean [register_mean_arrival [$core_root getName]]
set register_mean [register_mean_arrival [$register_root getName]]
set offsets [dict create [pin_name [$core_mux findITerm A1]] 0.0]
foreach mux $partition_muxes name $partition_inputs {
  dict set offsets [pin_name [$mux findITerm A1]] [expr {[pin_arrival $name] - [pin_arrival $core_input]}]
}
dict set offsets [pin_name [$reg_mux findITerm A1]] \
  [expr {($top_mean - [pin_arrival $core_input]) - ($register_mean - [pin_arrival $register_input])}]
set base -1e9
dict for {name offset} $offsets {
  set base [expr {max($base, [pin_arrival $name] - $offset)}]
}
set targets {}
dict for {name offset} $offsets {
  dict set targets $name [expr {$base + $offset}]
}
pad_clock_pins $targets $clock_pad_cells $balance_tolerance 24 shift_phase_pad
keep_clock_cells shift_phase_pad

# Ring counter with the groups
# Everything but the ring counter sees test_clk behind the phase lines and
# the trees, so in capture the ring counter is padded to the mean arrival
# of the top's registers there, which is what the port budgets count from.
set capture_mean [expr {[pin_arrival [pin_name [$core_mux findITerm A1]]] + $top_mean - [pin_arrival $core_input]}]
set gap [expr {$capture_mean - [pin_arrival [lindex $ring_pins 0]]}]
pad_clock_pins [dict create $ring_input [expr {[pin_arrival $ring_input] + $gap}]] $clock_pad_cells \
  $balance_tolerance 24 test_clock_pad
keep_clock_cells test_clock_pad

# Memories ahead of the settled registers
pad_memory_clocks $memory_clocks $memory_clock_lead $clock_pad_cells $memory_pad_tolerance memory_clock_pad \
  [$core_root getName]
keep_clock_cells memory_clock_pad

# Clock reports
# Pin arrivals are read in the functional mode alone, since with the test
# modes loaded they give the latest of all modes.
estimate_parasitics -placement
set scan_tree [tree_fanout [[$block findBTerm scan_en] getNet]]
puts "scan_en tree: [lindex $scan_tree 1] buffers, largest fanout [lindex $scan_tree 0]"
set top_mean [register_mean_arrival [$core_root getName]]
foreach name $partition_pins {
  puts [format "Partition clock %s at %.3f ns, its registers at %.3f ns; top registers at %.3f ns on average" \
    $name [pin_arrival $name] [expr {[pin_arrival $name] + $insertion}] $top_mean]
}
foreach iterm $memory_clocks {
  set name [pin_name $iterm]
  puts [format "Memory clock %s at %.3f ns" $name [pin_arrival $name]]
}
foreach name [dict keys $offsets] {
  puts [format "Test clock at %s: %.3f ns" $name [pin_arrival $name]]
}
puts [format "Ring counter clock at %.3f ns" [pin_arrival [lindex $ring_pins 0]]]
puts [format "Register domain at %.3f ns on average" [register_mean_arrival [$register_root getName]]]
report_clock_latency -include_internal_latency

# Repair in every mode
read_modes {slow fast} {estimate_parasitics -placement}
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_slacks cts
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/cts_hold.rpt

save_stage cts
