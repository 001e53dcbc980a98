# Static drop on the merged grid of both levels, run by scripts/ir_merged.py

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# Instance power
# Nothing is read from Liberty, so each instance draws exactly the power in the file.
set instances 0
set total 0.0
set powers [open $::env(IR_POWER)]
while {[gets $powers line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the merged layout"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr instances
  set total [expr {$total + $watts}]
}
close $powers
puts [format "POWER %d instances %.6f W" $instances $total]

# Supplies
set supply $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each net is fed at its pins alone, which are the top's taps.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
}
