# Scan flop swap, sourced once the netlist is linked and before the power grid

source flow/scan/clock_roots.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Flops that run on test_clk without a clock mux make the shift clocks
# (the test controller's ring counter), so they stay plain.
set test_clock_net ""
set test_clock [$block findBTerm test_clk]
if {$test_clock ne "NULL"} { set test_clock_net [$test_clock getNet] }

# A flop whose reset comes straight from a port is a reset synchronizer
# stage. Shifting it would pulse its domain's reset, so it stays plain too.
proc reset_from_port {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  expr {[llength [[scan_clock_root $reset] getBTerms]] > 0}
}

set swapped 0
set kept 0
set synchronizers 0
set tied 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  if {$test_clock_net ne "" && [scan_clock_root [$inst findITerm CLK]] eq $test_clock_net} {
    incr kept
    continue
  }
  if {[reset_from_port $inst]} {
    incr synchronizers
    continue
  }

  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  $twin setOrient $orient
  $twin setOrigin {*}$origin
  $twin setPlacementStatus $status
  dict for {pin net} $pins { [$twin findITerm $pin] connect $net }

  # A flop without a reset gets a tie cell of its own on RESET_B
  if {![dict exists $pins RESET_B]} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_reset_tie]
    set net [odb::dbNet_create $block ${name}_reset_high]
    [$tie findITerm L_HI] connect $net
    [$twin findITerm RESET_B] connect $net
    $tie setOrigin {*}$origin
    $tie setPlacementStatus $status
    incr tied
  }

  # SCD stays open until the chains are stitched
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $tied reset pins tied high, $kept test controller flops and $synchronizers reset synchronizer flops kept plain"
