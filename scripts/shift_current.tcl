# Power of each group from each window's value changes, run by scripts/shift_current.py

source scripts/flat_design.tcl
read_final_parasitics $corner [lmap partition $partitions { get_full_name $partition }]

# Groups
set groups [dict create]
foreach partition $partitions {
  dict set groups [get_full_name $partition] [get_cells [get_full_name $partition]/*]
}
dict set groups top [get_cells -filter "ref_name != ldc_partition" *]

# Windows
set out $::env(SHIFT_OUT)
foreach vcd $::env(SHIFT_VCDS) {
  read_vcd -scope $::env(SHIFT_SCOPE) $vcd
  set window [file rootname [file tail $vcd]]
  if {$window eq "window0"} {
    report_activity_annotation > $out/annotation.txt
  }
  dict for {group cells} $groups {
    report_power -instances $cells -digits 6 > $out/${window}_$group.rpt
  }
  report_power -digits 6 > $out/${window}.rpt
}
