# Release 1.1 ECO, placement: MIN_SCORE by the detector, its write strobe and
# data from the register port, its read-back, the emitter's compare and the
# release byte of ID, added to release 1.0's routed top. Release 1.0 cells keep
# their places; a new cell takes the place of the fillers under it.

source flow/common.tcl
source flow/settings/$level.tcl
source flow/eco_common.tcl
source flow/scan/clock_roots.tcl

read_corners {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Release 1.0's timing, on its own extraction, to keep the new loads off
# pins with little slack
set ::clock_tree_built 1
read_modes {slow fast} [list read_corner_parasitics [file rootname $::env(ECO_START)].spef]
set eco_slack_floor 1.0

proc slack_at {inst pin} {
  set value [get_property [get_pins "[$inst getName]/$pin"] slack_max]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

# Release nets that new wires keep away from
# A new wire on the track beside a release wire adds to that net's
# capacitance. The nets of release 1.0 paths with less than
# eco_guard_slack of setup slack, and the clock nets above the registers
# and memories that these nets join, are listed here, before any edit; the
# routing stage keeps new wires off the tracks beside them.
set eco_guard_slack 0.4

proc clock_nets_above {iterm guarded} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $guarded [$net getName]]} {
    return $guarded
  }
  dict set guarded [$net getName] clock
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set guarded [clock_nets_above $input $guarded]
      }
    }
  }
  return $guarded
}

proc write_guarded_nets {path} {
  set guarded [dict create]
  set ends [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [slack_at [$driver getInst] [[$driver getMTerm] getName]] >= $::eco_guard_slack} continue
    dict set guarded [$net getName] data
    foreach iterm [$net getITerms] {
      dict set ends [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set data [dict size $guarded]
  dict for {name inst} $ends {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set guarded [clock_nets_above $iterm $guarded]
      }
    }
  }
  set file [open $path w]
  dict for {name kind} $guarded {
    puts $file "$kind $name"
  }
  close $file
  puts "ECO: [dict size $guarded] release nets guarded, $data of them data nets with less than $::eco_guard_slack ns of setup slack"
}
write_guarded_nets $results/eco_guarded_nets.txt

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_[A-Z0-9]+_[A-Z0-9]+_?$} [string map {\\ ""} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is open"
  }
  return $net
}

# The place of a net's driver
proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: [$net getName] has no driver"
  }
  return [scan_centre [$driver getInst]]
}

proc q {name} {
  return [pin_net [register $name] Q]
}

# New cells and nets
# Every new cell is named eco_*, joins a placement group, and every net that
# gains or loses a pin is noted for routing.
set eco_cells {}
set changed_nets [dict create]
set new_nets [dict create]

proc note_changed {net} {
  dict set ::changed_nets [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name 1
  return $net
}

proc eco_cell {master name group connections {prefix eco_}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $prefix$name]
  if {$inst eq "NULL"} {
    error "ECO: cannot make $master eco_$name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    note_changed $net
  }
  lappend ::eco_cells [list $inst $group]
  return $inst
}

# A gate and the new net on its output
proc gate {master name group args} {
  set net [new_net eco_net_$name]
  set inst [eco_cell $master $name $group $args]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  note_changed $net
  return $net
}

# Loads on release 1.0's nets
# A net of the release may take new loads only while it stays within the
# sign-off limit of eight loads a driver and keeps its slew; where it has no
# room, a buffer beside its driver takes them and the net gains one load.
set eco_fanout_limit 8
set eco_cap_limit 0.15

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_capacitance {net} {
  set value [get_property [get_nets [$net getName]] capacitance]
  if {$value eq ""} {
    return 0
  }
  return $value
}

proc has_room {net extra {capacitance 1}} {
  if {[load_count $net] + $extra > $::eco_fanout_limit} {
    return 0
  }
  return [expr {!$capacitance || [net_capacitance $net] * 1e12 <= $::eco_cap_limit}]
}

proc spare_load {net extra name} {
  if {[has_room $net $extra]} {
    note_changed $net
    return $net
  }
  if {[load_count $net] + 1 > $::eco_fanout_limit} {
    error "ECO: [$net getName] has no room for a load"
  }
  return [gate sg13g2_buf_2 load_$name [driver_point $net] A $net]
}

# Takes a register's data pin off its net and returns that net
proc take_data_pin {inst} {
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  note_changed $net
  return $net
}

proc give_data_pin {inst net} {
  [$inst findITerm D] connect $net
  note_changed $net
}

# Whether a clock pin sits behind a clock gate
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A register whose clock, reset and scan enable a new register shares: the
# nearest ungated core register whose clock leaf reaches only registers with
# slack to spare, since a new load delays that leaf a little, and room for
# one more load.
proc quiet_neighbour {near} {
  lassign [scan_centre $near] x y
  set root [scan_clock_root [$near findITerm CLK]]
  set best ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} continue
    lassign [scan_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance > [dbu 1000] || ($best ne "" && $distance >= [lindex $best 0])} continue
    if {[scan_clock_root [$inst findITerm CLK]] ne $root || [gated [$inst findITerm CLK]]} continue
    if {![has_room [[$inst findITerm CLK] getNet] 1 0]} continue
    set quiet 1
    foreach sink [[[$inst findITerm CLK] getNet] getITerms] {
      set other [$sink getInst]
      if {[$other findITerm Q] eq "NULL" || [[$other findITerm Q] getNet] eq "NULL"} continue
      if {[slack_at $other Q] < $::eco_slack_floor || [slack_at $other D] < $::eco_slack_floor} {
        set quiet 0
        break
      }
    }
    if {$quiet} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "ECO: no register with slack to spare near [$near getName]"
  }
  puts "ECO: clock, reset and scan enable of [[lindex $best 1] getName] for a new register near [$near getName]"
  return [lindex $best 1]
}

# The net at the root of a pin's buffer tree
proc tree_root {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The nearest net of the same tree as a register's pin that has room for
# one more load and reaches every pin with 0.5 ns of slack to spare: a reset
# or scan-enable leaf for a new register
proc roomy_net {near pin} {
  set root [tree_root [pin_net $near $pin]]
  lassign [scan_centre $near] x y
  set best ""
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [scan_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    set net [$iterm getNet]
    if {![has_room $net 1 0] || [tree_root $net] ne $root} continue
    set quiet 1
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [slack_at [$sink getInst] [[$sink getMTerm] getName]] < 0.5} {
        set quiet 0
        break
      }
    }
    if {!$quiet} continue
    set best [list $distance $net]
  }
  if {$best eq ""} {
    error "ECO: no $pin net with room near [$near getName]"
  }
  note_changed [lindex $best 1]
  return [lindex $best 1]
}

# A new scan register, clocked, reset and scan-enabled like its neighbour. It
# takes the name that synthesis gives the RTL's register, and its output the
# RTL's signal name.
proc eco_register {master register type group data neighbour} {
  set escaped [string map {[ \\[ ] \\]} $register]
  set reset [roomy_net $neighbour RESET_B]
  set scan_enable [roomy_net $neighbour SCE]
  set inst [eco_cell $master $escaped\$_$type $group [list D $data \
    CLK [pin_net $neighbour CLK] RESET_B $reset SCE $scan_enable] ""]
  set q [new_net $escaped]
  [$inst findITerm Q] connect $q
  note_changed $q
  return $inst
}

# Register port: strobe, read-back and ID
# The decode reads only register outputs: start is request_sync && !done &&
# !waiting, and MIN_SCORE is word 0x004 of the top.
set port_done [register u_reg_port.done]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [spare_load [q "u_reg_port.hold_addr\[$bit\]"] [expr {$bit == 2 ? 3 : 1}] hold_addr_$bit]
}
set write_enable [spare_load [q u_reg_port.hold_we] 3 hold_we]

set idle [gate sg13g2_nor2_1 port_idle decode A [spare_load [q u_reg_port.done] 1 done] \
  B [spare_load [q u_reg_port.waiting] 1 waiting]]
set start [gate sg13g2_and2_1 port_start decode A [spare_load [q u_reg_port.u_request_sync.q] 1 request] B $idle]
set high_zero [gate sg13g2_nor4_1 port_high_zero decode \
  A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]]
set middle_zero [gate sg13g2_nor4_1 port_middle_zero decode \
  A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 4]]
set low_zero [gate sg13g2_nor3_1 port_low_zero decode A [lindex $address 3] B [lindex $address 1] C [lindex $address 0]]
set top_word [gate sg13g2_and3_1 port_top_word decode A $high_zero B $middle_zero C $low_zero]
set access [gate sg13g2_and2_1 port_access decode A $start B $top_word]
set write [gate sg13g2_and3_1 port_write decode A $access B [lindex $address 2] C $write_enable]
set read_enable [gate sg13g2_inv_1 port_read_enable decode A $write_enable]
set read_min_score [gate sg13g2_and3_1 port_read_min_score decode A $access B [lindex $address 2] C $read_enable]
set read_id [gate sg13g2_and2_1 port_read_id decode \
  A $access B [gate sg13g2_nor2_1 port_id_word decode A [lindex $address 2] B $write_enable]]

set neighbour [quiet_neighbour $port_done]
set strobe_register [eco_register sg13g2_sdfrbpq_1 u_reg_port.min_score_write DFF_PN0_ [scan_centre $neighbour] \
  $write $neighbour]

# MIN_SCORE, by the emitter
set emitter {}
for {set slot 0} {$slot < 9} {incr slot} {
  lappend emitter [register "u_fast9.emit\[$slot\]"]
}
set strobe_far [new_net eco_min_score_write_far]
note_changed $strobe_far
set min_score {}
set min_score_n {}
set data_far {}
set score_registers {}
for {set bit 0} {$bit < 12} {incr bit} {
  set far [new_net eco_min_score_data_far_$bit]
  note_changed $far
  lappend data_far $far
  set next [new_net eco_min_score_next_$bit]
  set neighbour [quiet_neighbour [lindex $emitter 0]]
  set register [eco_register sg13g2_sdfrbp_1 "u_fast9.min_score\[$bit\]" DFFE_PN0P_ [scan_centre $neighbour] \
    $next $neighbour]
  set value [pin_net $register Q]
  set value_n [new_net eco_min_score_${bit}_n]
  [$register findITerm Q_N] connect $value_n
  note_changed $value_n
  eco_cell sg13g2_mux2_1 min_score_hold_$bit [scan_centre $neighbour] [list A0 $value A1 $far S $strobe_far X $next]
  lappend min_score $value
  lappend min_score_n $value_n
  lappend score_registers $register
}

# Read-back and ID at the read data registers
set read_back {}
for {set bit 0} {$bit < 12} {incr bit} {
  set near [new_net eco_min_score_near_$bit]
  note_changed $near
  lappend read_back $near
  set inst [register "u_reg_port.read_data\[$bit\]"]
  set old [take_data_pin $inst]
  set beside [driver_point $old]
  set new [gate sg13g2_a21o_1 read_data_$bit $beside A1 $read_min_score A2 $near B1 $old]
  if {$bit == 0} {
    set new [gate sg13g2_nor2b_1 read_id_0 $beside A $read_id B_N $new]
  } elseif {$bit == 1} {
    set new [gate sg13g2_or2_1 read_id_1 $beside A $new B $read_id]
  }
  give_data_pin $inst $new
}

# Emitter compare
# A record is loaded when its score, on the data pins of emit_score, is at
# least MIN_SCORE, that is when the score plus the complement of MIN_SCORE
# plus one carries out of bit 11. Slots 5 to 8 load the scores that the
# suppression macro's read data gives in the same cycle, which come late, so
# every slot takes a carry-lookahead tree of four levels beside the emitter.
# Each score bit's generate and propagate gates stand beside its driver, on
# the bit as early as it can be had.

# A score bit as early as it can be had, with its polarity (1 where it is the
# bit) and the place of its driver: back through at most two buffers or inverters ahead of the data pin,
# to the earliest net whose driver has slack to spare for two more loads.
# Where none has, a buffer beside the data pin's driver takes the bit, so
# the paths through that driver see one small load.
proc early_score {name data_net} {
  set net $data_net
  set polarity 1
  set found ""
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {[slack_at [$driver getInst] [[$driver getMTerm] getName]] >= $::eco_slack_floor && [has_room $net 2]} {
      set found [list $net $polarity [driver_point $net]]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set polarity [expr {!$polarity}]
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$found eq ""} {
    if {[load_count $data_net] + 1 > $::eco_fanout_limit} {
      error "ECO: [$data_net getName] has no room for a tap"
    }
    set point [driver_point $data_net]
    note_changed $data_net
    return [list [gate sg13g2_buf_1 score_tap_$name $point A $data_net] 1 $point]
  }
  note_changed [lindex $found 0]
  return $found
}

# Carry and propagate of two bit groups, high over low
proc combine {name point high low} {
  lassign $high high_carry high_propagate
  lassign $low low_carry low_propagate
  set carry [gate sg13g2_a21o_1 ${name}_carry $point A1 $high_propagate A2 $low_carry B1 $high_carry]
  if {$low_propagate eq ""} {
    return [list $carry ""]
  }
  return [list $carry [gate sg13g2_and2_1 ${name}_propagate $point A $high_propagate B $low_propagate]]
}

set not_loading [gate sg13g2_inv_1 not_loading detector A [spare_load [q "u_fast9.stage\[3\]"] 1 stage_3]]
for {set slot 0} {$slot < 9} {incr slot} {
  set emit_register [lindex $emitter $slot]
  set beside [scan_centre $emit_register]
  set score {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend score [pin_net [register "u_fast9.emit_score\[[expr {12 * $slot + $bit}]\]"] D]
  }

  # Generate is score and not MIN_SCORE, propagate score or not MIN_SCORE,
  # made from the inverted score where that comes earlier. Bit 0 carries
  # in a one, so its carry out is its propagate.
  set groups {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lassign [early_score ${slot}_$bit [lindex $score $bit]] net polarity point
    if {$polarity} {
      set propagate [gate sg13g2_or2_1 propagate_${slot}_$bit $point A $net B [lindex $min_score_n $bit]]
    } else {
      set propagate [gate sg13g2_nand2_1 propagate_${slot}_$bit $point A $net B [lindex $min_score $bit]]
    }
    if {$bit == 0} {
      lappend groups [list $propagate ""]
      continue
    }
    if {$polarity} {
      set generate [gate sg13g2_and2_1 generate_${slot}_$bit $point A $net B [lindex $min_score_n $bit]]
    } else {
      set generate [gate sg13g2_nor2_1 generate_${slot}_$bit $point A $net B [lindex $min_score $bit]]
    }
    lappend groups [list $generate $propagate]
  }
  set depth 0
  while {[llength $groups] > 1} {
    incr depth
    set merged {}
    for {set index 0} {$index + 1 < [llength $groups]} {incr index 2} {
      lappend merged [combine compare_${slot}_${depth}_$index $beside [lindex $groups $index+1] [lindex $groups $index]]
    }
    if {[llength $groups] % 2} {
      lappend merged [lindex $groups end]
    }
    set groups $merged
  }
  set at_least [lindex $groups 0 0]

  # the gate on the data pin stands by the pin's old driver
  set old [take_data_pin $emit_register]
  set by_driver [driver_point $old]
  set allow [gate sg13g2_or2_1 allow_$slot $by_driver A $at_least B $not_loading]
  give_data_pin $emit_register [gate sg13g2_and2_1 emit_$slot $by_driver A $old B $allow]
}

puts "ECO cells [llength $eco_cells] before repeaters"

# Placement targets
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [scan_centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set targets [dict create]
dict set targets decode [centre_of [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { register "u_reg_port.hold_addr\[$bit\]" }]]
dict set targets detector [centre_of $emitter]

# Repeaters
# The strobe and the write data run east from the register port to MIN_SCORE,
# and the read-back west, about 1.1 mm along the band. A repeater every
# eco_repeater_step keeps each stage's wire short.
set eco_repeater sg13g2_buf_4
set eco_repeater_step [dbu 700]

proc repeat_net {name source sink from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $::eco_repeater_step)) - 1}]
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set point [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    if {$index == $count} {
      eco_cell $::eco_repeater ${name}_$index $point [list A $net X $sink]
    } else {
      set net [gate $::eco_repeater ${name}_$index $point A $net]
    }
  }
  if {$count < 1} {
    foreach iterm [$sink getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
    dict unset ::changed_nets [$sink getName]
    dict unset ::new_nets [$sink getName]
    odb::dbNet_destroy $sink
  }
}

set detector [dict get $targets detector]
repeat_net min_score_write [pin_net $strobe_register Q] $strobe_far [dict get $targets decode] $detector
for {set bit 0} {$bit < 12} {incr bit} {
  repeat_net min_score_data_$bit [spare_load [q "u_reg_port.hold_wdata\[$bit\]"] 1 hold_wdata_$bit] \
    [lindex $data_far $bit] \
    [scan_centre [register "u_reg_port.hold_wdata\[$bit\]"]] $detector
  repeat_net min_score_read_$bit [lindex $min_score $bit] [lindex $read_back $bit] \
    $detector [scan_centre [register "u_reg_port.read_data\[$bit\]"]]
}

# Placement in place of fillers, clear of the wires that stay
set file [open $results/eco_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file
blocked_stretches [file rootname $::env(ECO_START)].def $results/eco_nets.txt

set moving [dict create]
foreach entry $eco_cells {
  dict set moving [[lindex $entry 0] getName] 1
}
filler_runs $moving

# The gates on the registers' data pins go first, nearest their targets
set first {}
set rest {}
foreach entry $eco_cells {
  if {[regexp {^eco_(emit|allow|read_data|read_id)_} [[lindex $entry 0] getName]]} {
    lappend first $entry
  } else {
    lappend rest $entry
  }
}
foreach entry [concat $first $rest] {
  lassign $entry inst group
  if {[dict exists $targets $group]} {
    place_in_fillers $inst {*}[dict get $targets $group]
  } else {
    place_in_fillers $inst {*}$group
  }
}
puts "ECO: [llength $eco_cells] cells placed, $removed_fillers fillers removed"

# Scan
# Each new register goes into a different chain, between two neighbouring
# registers of the top's core segment in that chain, so the lockups stay as
# they are and no chain grows by more than one register. The register before
# it must have slack to spare and room for a load, since its output gains one:
# a buffer of its own, on a new net that hold repair may pad.
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_text [read $chain_file]
close $chain_file
set chains [dict create]
set chain ""
foreach line [split $chain_text "\n"] {
  if {[regexp {^- (chain_\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {$chain ne "" && [regexp {^\s+(\S+) \( IN (SCD|D) \) \( OUT Q \)} $line -> name]} {
    dict lappend chains $chain $name
  }
}

set new_registers [concat [list $strobe_register] $score_registers]
set used_chains {}
set insertions {}
foreach inst $new_registers {
  set root [scan_clock_root [$inst findITerm CLK]]
  lassign [scan_centre $inst] x y
  set best ""
  dict for {chain names} $chains {
    if {$chain in $used_chains} continue
    for {set index 1} {$index < [llength $names]} {incr index} {
      set before [$block findInst [lindex $names $index-1]]
      set after [$block findInst [lindex $names $index]]
      if {[string match scan_lockup_* [$before getName]] || [string match scan_lockup_* [$after getName]]} continue
      if {[scan_clock_root [$after findITerm CLK]] ne $root || [scan_clock_root [$before findITerm CLK]] ne $root} continue
      if {[slack_at $before Q] < $eco_slack_floor || ![has_room [pin_net $before Q] 1 0]} continue
      lassign [scan_centre $after] ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index $after]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no chain place for [$inst getName]"
  }
  lassign $best distance chain index after
  lappend used_chains $chain
  set link [pin_net $after SCD]
  [$after findITerm SCD] disconnect
  note_changed $link
  set name [string map {\\ "" [ _ ] "" . _ $ _} [$inst getName]]
  set scan_in [gate sg13g2_buf_1 scan_in_$name [scan_centre $inst] A $link]
  place_in_fillers [lindex $eco_cells end 0] {*}[scan_centre $inst]
  [$inst findITerm SCD] connect $scan_in
  [$after findITerm SCD] connect [pin_net $inst Q]
  dict set chains $chain [linsert [dict get $chains $chain] $index [$inst getName]]
  puts [format "ECO: %s into %s before %s, %.0f um away" [$inst getName] $chain [$after getName] [microns $distance]]
}

# Chain definitions with the new registers
set chain_file [open $results/scan_chains.def w]
set chain ""
foreach line [split [string trimright $chain_text "\n"] "\n"] {
  if {[regexp {^- (chain_\d+)} $line -> chain]} {
    puts $chain_file $line
  } elseif {$chain ne "" && [regexp {^\s+\+ ORDERED} $line]} {
    puts $chain_file $line
    foreach name [dict get $chains $chain] {
      set pin [expr {[string match scan_lockup_* $name] ? "D" : "SCD"}]
      puts $chain_file "      $name ( IN $pin ) ( OUT Q )"
    }
  } elseif {$chain ne "" && [regexp {^\s+\S+ \( IN (SCD|D) \) \( OUT Q \)} $line]} {
    continue
  } else {
    puts $chain_file $line
  }
}
close $chain_file

# Fillers back in the gaps beside the new cells
filler_placement -prefix ECO_FILLER_ $FILL_CELLS
global_connect
check_placement -verbose

# Nets whose pins changed, for routing
set touched 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
set file [open $results/eco_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file
set file [open $results/eco_new_nets.txt w]
puts $file [join [lsort [dict keys $new_nets]] "\n"]
close $file

set refill [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ECO_FILLER_*]]
puts [format "ECO figures: %d cells and %d fillers added, %d fillers removed, %d nets changed, %d of them routed before" \
  [llength $eco_cells] $refill $removed_fillers [dict size $changed_nets] $touched]

save_stage eco_place
write_verilog -remove_cells $FILL_CELLS $results/eco_place.v

# Timing of the new paths before routing, on placement estimates, at slow
estimate_parasitics -placement
report_corner_slacks eco_place
set eco_pins {}
foreach entry $eco_cells {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend eco_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_checks -path_delay max -through [get_pins $eco_pins] -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $results/eco_place_setup.rpt
report_checks -path_delay min -through [get_pins $eco_pins] -group_path_count 10 -digits 3 > $results/eco_place_hold.rpt
