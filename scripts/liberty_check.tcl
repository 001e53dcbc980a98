# A level's arcs at one corner, in one mode, on the flat netlist or on its
# timing model, in OpenSTA. Prints one line per arc and edge:
#   arc KIND PORT EDGE VALUE_NS

set level $::env(CHECK_LEVEL)
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set arcs $::env(CHECK_ARCS)

# Libraries and design
if {$view eq "flat"} {
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(CHECK_NETLIST) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $::env(CHECK_SPEF)
  # At the top, each partition's own parasitics under its instance
  if {[info exists ::env(CHECK_PARTITION_SPEF)]} {
    foreach partition [get_cells -filter "ref_name == ldc_partition" *] {
      read_spef -path [get_full_name $partition] $::env(CHECK_PARTITION_SPEF)
    }
  }
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${level}_model
}

# Constraints as the views read them
# Without set_driving_cell, and with scan_en free in the functional mode,
# as flow/views.tcl writes the models.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$level/$mode.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Port delays of the checked arcs
# The constraints count port budgets from a register near the mean clock
# arrival, which the model has no equivalent of, so the checked ports get
# plain delays of zero from the clock edge at the clock pin.
foreach {kind port clock} $arcs {
  if {[string match output* $kind]} {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
}

# Values
# output: latest (setup) or earliest (hold) arrival at the port after the
# clock edge at the clock pin, that is the clock-to-output delay. setup and
# hold: the time before (setup) or after (hold) the clock edge at the clock
# pin that the input needs, from the check's slack with the input at the
# edge: setup = period - slack, hold = -slack. These hold the clock
# uncertainty, which both views read from the same constraints.
foreach {kind port clock} $arcs {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    switch $kind {
      output - output_min {
        set delay [expr {$kind eq "output" ? "max" : "min"}]
        set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
      }
      setup {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
      }
      hold {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay min]
      }
    }
    if {[llength $paths] == 0} {
      puts "arc $kind $port $edge none"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    switch $kind {
      output - output_min {
        set points [get_property $path points]
        set value [get_property [lindex $points end] arrival]
      }
      setup { set value [expr {$period - $slack}] }
      hold { set value [expr {-$slack}] }
    }
    puts [format "arc %s %s %s %.4f" $kind $port $edge $value]
  }
}
