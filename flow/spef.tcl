# One corner's parasitics of the final layout, for the level above

source flow/common.tcl

# The final stage extracts once, at nominal, as sign-off does, and every
# corner reads that file with its own capacitance scale. A scaled *C_UNIT
# is not read by every timer, so the values themselves are scaled here and
# the unit stays 1 PF. Resistance is the same at every corner.
set corner $::env(FLOW_CORNER)
set scale $capacitance_scale($corner)
set nominal $results/final.spef
set output $::env(FLOW_SPEF)

set in [open $nominal]
set out [open $output.part w]
set section header
set units 0
while {[gets $in line] >= 0} {
  set first [lindex [split $line] 0]
  switch -glob -- $first {
    *C_UNIT {
      if {$line ne "*C_UNIT 1 PF"} {
        error "$nominal: $line, expected *C_UNIT 1 PF"
      }
      incr units
      puts $out $line
      puts $out "// $corner corner: capacitances are ${scale} times the nominal extraction"
      continue
    }
    *D_NET {
      set section other
      set words [split $line]
      lset words end [format %.6g [expr {[lindex $words end] * $scale}]]
      set line [join $words]
    }
    *CAP { set section cap }
    *RES - *CONN - *END - *INDUC { set section other }
    default {
      if {$section eq "cap" && $line ne ""} {
        set words [split [string trimright $line]]
        lset words end [format %.6g [expr {[lindex $words end] * $scale}]]
        set line [join $words]
      }
    }
  }
  puts $out $line
}
close $in
close $out

if {$units != 1} {
  error "$nominal: no *C_UNIT line"
}
file rename -force $output.part $output
puts "wrote $output: $corner, capacitance x$scale"
