# Placement: scan stitching, global and detailed placement, port buffers and electrical repair

source flow/common.tcl
source flow/settings/$level.tcl

load_stage pdn {slow fast}
read_sdc $::env(FLOW_SDC)
set_corner_rc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Scan chains
# Chains are stitched by location, so a first placement comes before them.
global_placement -density $PLACE_DENSITY
source $::env(FLOW_SCAN_STITCH)

# Global placement
global_placement -density $PLACE_DENSITY -timing_driven -routability_driven -incremental

# Registers at memory pins
# Every read-data bit is captured in a flop at its memory pin, and a
# register that alone drives a memory input stands by that pin, so that
# each side of the memory keeps its whole cycle for the memory's own
# timing. Each such flop is moved just outside the halo in front of its
# pin and legalized there.
lassign $MACRO_PLACE_HALO halo_x halo_y
set pinned 0
foreach memory [concat [instances_of $bank_master] [instances_of $fifo_master]] {
  set outline [$memory getBBox]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set flops {}
    if {[$iterm isOutputSignal]} {
      # The memory's small load limit puts buffers or inverter pairs at its
      # outputs, which move with the flop behind them.
      set nets [list $net]
      while {[llength $nets]} {
        set next {}
        foreach load_net $nets {
          foreach load [$load_net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set load_inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D"} {
              lappend flops $load_inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load_inst getMaster] getName] -> kind]} {
              lappend flops $load_inst
              lappend next [[$load_inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            }
          }
        }
        set nets $next
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        continue
      }
      set others 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $memory && [[$load getMTerm] getName] ne "SCD"} {
          incr others
        }
      }
      if {$others == 0} {
        lappend flops [$driver getInst]
      }
    }
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set gaps [list \
      west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
      south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    switch [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] {
      west { set x [expr {[$outline xMin] - [dbu [expr {$halo_x + 2.0}]]}] }
      east { set x [expr {[$outline xMax] + [dbu [expr {$halo_x + 2.0}]]}] }
      south { set y [expr {[$outline yMin] - [dbu [expr {$halo_y + 2.0}]]}] }
      north { set y [expr {[$outline yMax] + [dbu [expr {$halo_y + 2.0}]]}] }
    }
    foreach flop $flops {
      set master [$flop getMaster]
      $flop setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr pinned
    }
  }
}
puts "Registers and their buffers moved to memory pins: $pinned"

# Registers at output ports
# A register that drives one of these output ports stands in the core next
# to the port's pin, with the buffers that placement put between them, so
# that the port's budget pays only for the pin's own wire. Its other loads,
# its own hold feedback and the scan chain, keep a whole cycle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_pinned 0
foreach name [port_names $port_registers] {
  set movers {}
  set driver [[[$block findBTerm $name] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    lappend movers [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
    continue
  }
  lappend movers [$driver getInst]
  set pin [[$block findBTerm $name] getBBox]
  foreach inst $movers {
    set master [$inst getMaster]
    set x [expr {min(max([$pin xCenter], [$core xMin] + [$master getWidth]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin] + [$master getHeight]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  incr port_pinned
}
puts "Registers moved to output pins: $port_pinned"

# Tie cells
# Synthesis shares a tie cell among many pins, such as the reset pins of
# registers without a reset, and repairs then buffer that constant net in
# long strings whose slew the timer no longer reports. Each pin gets a tie
# cell of its own beside it.
repair_tie_fanout -separation 1.0

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Supply pins of the cells added here
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $results/place_setup.rpt

save_stage place
