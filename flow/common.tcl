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

# Worst setup and hold slack and the setup TNS at each corner, in ns
proc report_corner_slacks {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    puts [format "Slack %s %s: setup %.3f ns, setup TNS %.3f ns, hold %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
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
