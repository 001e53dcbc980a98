# Clock tracing shared by the scan swap and stitch

# The net at the root of a register's clock: the clock is followed back through
# clock gates, buffers and inverters, and stops at a port, a clock mux or logic.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set master [[$driver getInst] getMaster]
    set input ""
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      set input A
    }
    if {$input eq ""} { return $net }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return $net
}

# The port behind a clock root: the root's own port, or the port that reaches
# the functional input (A0) of the clock mux that drives it.
proc scan_root_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set functional [[$driver getInst] findITerm A0]
  if {$functional eq "NULL"} { return "" }
  foreach bterm [[scan_clock_root $functional] getBTerms] { return [$bterm getName] }
  return ""
}

# Centre of an instance, in database units
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
