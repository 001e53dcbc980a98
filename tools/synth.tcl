# gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILE...
# Runs from the project root. SYNTH_THREADS and PARTITION_LIB come from the environment.

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries, slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib
if {$level eq "mudstone_ldc"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner.lib
  if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
  }
}

# Wires from the technology LEF rather than a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Layout estimate
# gatesyn closes timing against its own estimate of the layout and leaves fan-out
# trees of minimum inverters for placement to rebuild. Our placement keeps them,
# so they are built for timing here (hand_over 0), also on nets to eight or more
# register or macro pins. At the full period both levels met that estimate but
# timed 0.9 to 2.4 ns short at ideal clocks with wires by fan-out, so synthesis
# aims at 80% of the period and leaves placement its margin.
set_layout_estimate -figures {aim 0.8 hand_over 0 pin_trees 8}

# Scan flops and latches come from the scan step, and inferred clock gates need a test pin
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# An enable keeps its multiplexer where the register's clear is neither timed nor
# a reset (help set_clock_gating). A test-mode bypass of the reset synchronizers
# made every clear read a port and left no gate at all (SEQ-011), so the
# synchronizers have none. Sets of a few bits keep their multiplexers on cost.
set_clock_gating -cells sg13g2_slgcp_1

# The partition stays one instance at the top
if {$level eq "mudstone_ldc"} {
  read_rtl -top $level -blackbox ldc_partition {*}$rtl_files
} else {
  read_rtl -top $level {*}$rtl_files
}
link_design $level

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/$level/func.sdc

# The stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Reports
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Cell counts with buffers and ties aside
set counts [dict create buffers 0 ties 0 registers 0 clock_gates 0 latches 0 macros 0 logic 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell is_macro] || ![string match sg13g2_* $master]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[string match sg13g2_*df* $master]} { dict incr counts registers }
    if {[string match sg13g2_*lgcp* $master]} { dict incr counts clock_gates }
    if {[string match sg13g2_dl* $master]} { dict incr counts latches }
  }
}
set summary [open $out_dir/cell_counts.txt w]
puts $summary "level $level"
dict for {kind number} $counts { puts $summary "$kind $number" }
close $summary
puts "cell counts: $counts"
