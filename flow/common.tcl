# Views, corners and stage checkpoints shared by every stage

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# Kit and memory views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set fifo_master RM_IHPSG13_1P_256x32_c2_bm_bist
set partition_master ldc_partition

set EXTRACTION_RULES $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set TECH_LEF $platform_dir/lef/sg13g2_tech.lef
set SC_LEF $platform_dir/lef/sg13g2_stdcell.lef
set ADDITIONAL_LEFS [list \
  $platform_dir/lef/$bank_master.lef \
  $sram_dir/lef/$fifo_master.lef]

# The memories' fast views are characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Folder of the partition's views, at the top only
proc partition_views {} {
  if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
    return $::env(FLOW_PARTITION_VIEWS)
  }
  return ""
}

proc corner_libraries {corner} {
  global platform_dir sram_dir bank_master fifo_master cell_corner sram_corner
  set libraries [list \
    $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib \
    $sram_dir/lib/${bank_master}_$sram_corner($corner).lib \
    $sram_dir/lib/${fifo_master}_$sram_corner($corner).lib]
  if {[partition_views] ne ""} {
    lappend libraries [partition_views]/ldc_partition_$cell_corner($corner).lib
  }
  return $libraries
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

proc read_views {} {
  global TECH_LEF SC_LEF ADDITIONAL_LEFS
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  if {[partition_views] ne ""} {
    read_lef [partition_views]/ldc_partition.lef
  }
}

# Every mode, for repairs and reports
# The functional mode keeps the corners' own scenes, and each test mode gets
# a scene at every corner, named MODE_CORNER, so that repairs see shift and
# capture paths too. Port budgets count from clock arrivals when the
# constraints are read, so the scenes get their parasitics first, from the
# command given.
proc read_modes {corners parasitics} {
  global level
  set_mode func
  foreach mode {shift capture} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  set_corner_rc
  uplevel #0 $parasitics
  foreach mode {func shift capture} {
    set_mode $mode
    read_sdc constraints/$level/$mode.sdc
  }
  set_mode func
}

proc scene_corner {scene} {
  regexp {(slow|typ|fast)$} [get_name $scene] -> corner
  return $corner
}

# Wire parasitics as sign-off reads them
# Sign-off extracts with the kit's nominal rules and reads the slow corner
# with 1.12 times their capacitance and the fast corner with 0.88 times.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The kit's layer and wire values for estimates, each scene's capacitance
# scaled for its corner
proc set_corner_rc {} {
  global platform_dir capacitance_scale rc_scene rc_scale
  rename set_layer_rc kit_set_layer_rc
  rename set_wire_rc kit_set_wire_rc
  proc set_layer_rc {args} { kit_set_layer_rc {*}[scaled_rc $args] }
  proc set_wire_rc {args} { kit_set_wire_rc {*}[scaled_rc $args] }
  foreach scene [get_scenes] {
    set rc_scene [get_name $scene]
    set rc_scale $capacitance_scale([scene_corner $scene])
    source $platform_dir/setRC.tcl
  }
  rename set_layer_rc {}
  rename set_wire_rc {}
  rename kit_set_layer_rc set_layer_rc
  rename kit_set_wire_rc set_wire_rc
}

proc scaled_rc {arguments} {
  global rc_scene rc_scale
  set index [lsearch -exact $arguments -capacitance]
  if {$index >= 0} {
    incr index
    lset arguments $index [expr {[lindex $arguments $index] * $rc_scale}]
  }
  return [concat $arguments [list -corner $rc_scene]]
}

# The router's own extraction reads long wires about half as resistive as
# sign-off's, so routed layouts are extracted as sign-off does, by OpenROAD
# from a DEF, and the nominal file is read into each scene with its
# corner's capacitance.
proc extract_like_signoff {name} {
  global results
  set def $results/$name.def
  set spef $results/$name.spef
  write_def $def
  file delete $spef
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -log $results/${name}_extract.log \
    << "source flow/common.tcl\nwrite_nominal_spef $def $spef\nexit\n" > /dev/null 2>@1
  if {![file exists $spef]} {
    error "no parasitics from $def, see $results/${name}_extract.log"
  }
  read_corner_parasitics $spef
}

# Parasitics of the flat top at one corner, for the checks: the final
# stage's own extraction of each level, as sign-off extracts it, where the
# checked stage is final at both levels
proc read_final_parasitics {corner partitions} {
  global results capacitance_scale
  if {$::env(CHECK_STAGE) ne "final" || $::env(CHECK_PARTITION_STAGE) ne "final"} {
    return
  }
  foreach {path spef} [list "" $results/final.spef \
    {*}[concat {*}[lmap partition $partitions { list $partition $::env(CHECK_PARTITION_RESULTS)/final.spef }]]] {
    set scaled [file rootname $spef]_check_$corner.spef
    if {![file exists $scaled] || [file mtime $scaled] < [file mtime $spef]} {
      set file [open $spef]
      regsub {\*C_UNIT 1 PF} [read $file] "*C_UNIT $capacitance_scale($corner) PF" text
      close $file
      set file [open $scaled w]
      puts -nonewline $file $text
      close $file
    }
    if {$path eq ""} {
      read_spef $scaled
    } else {
      read_spef -path $path $scaled
    }
  }
  puts "parasitics: final extraction of both levels at $corner"
}

# Runs in OpenROAD
proc write_nominal_spef {def spef} {
  global EXTRACTION_RULES
  read_views
  read_def $def
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $spef
}

proc read_corner_parasitics {spef} {
  global capacitance_scale
  set file [open $spef]
  set text [read $file]
  close $file
  foreach scene [get_scenes] {
    set corner [scene_corner $scene]
    set scaled [file rootname $spef]_$corner.spef
    if {![file exists $scaled] || [file mtime $scaled] < [file mtime $spef]} {
      if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF" corner_text]} {
        error "no *C_UNIT 1 PF in $spef"
      }
      set file [open $scaled w]
      puts -nonewline $file $corner_text
      close $file
    }
    read_spef -corner [get_name $scene] $scaled
  }
}

proc load_stage {stage corners} {
  global results
  read_corners $corners
  read_db $results/$stage.odb
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# Instances by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc find_site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the libraries"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Standard-cell area, without blocks and fillers
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Worst setup and hold slack and the setup TNS in each scene, in ns
proc report_corner_slacks {stage} {
  foreach scene [get_scenes] {
    puts [format "Slack %s %s: setup %.3f ns, setup TNS %.3f ns, hold %.3f ns" $stage [get_name $scene] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# Worst setup and hold slack over every scene, in ns
proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [get_scenes] {
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e9)}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e9)}]
  }
  return [list $setup $hold]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
