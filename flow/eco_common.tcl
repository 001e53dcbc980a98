# Procedures shared by the ECO stages

# Free runs, by row
# A row's runs are the stretches that no cell other than a filler holds. A
# cell goes to the nearest run that holds it, at the site nearest its target,
# and the fillers under it are removed. The gaps beside it are filled again
# afterwards. Cells named in moving are placed again, so their old places are
# free.
proc filler_runs {{moving {}}} {
  global block rows fillers runs site_width removed_fillers PLACE_SITE
  set site_width [[find_site $PLACE_SITE] getWidth]
  set rows [dict create]
  set occupied [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    dict set occupied [$box yMin] {}
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller]} {
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    if {[dict exists $moving [$inst getName]]} continue
    if {[dict exists $occupied [$box yMin]] && ![[$inst getMaster] isBlock]} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach y $row_ys {
      if {$y >= [$box yMax]} break
      if {$y >= [$box yMin]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  # A site is kept free beside every cell that stays, so that the router can
  # reach the pins on both sides of the gap.
  set runs [dict create]
  dict for {y taken} $occupied {
    lassign [dict get $rows $y] orient start end
    set row_runs {}
    set at $start
    foreach piece [lsort -integer -index 0 $taken] {
      lassign $piece left right
      set gap_end [expr {min($left, $end) - $site_width}]
      set gap_start [expr {$at == $start ? $at : $at + $site_width}]
      if {$gap_end > $gap_start} {
        lappend row_runs [list $gap_start $gap_end]
      }
      set at [expr {max($at, $right)}]
    }
    set gap_start [expr {$at == $start ? $at : $at + $site_width}]
    if {$gap_start < $end} {
      lappend row_runs [list $gap_start $end]
    }
    dict set runs $y $row_runs
  }
  dict for {y pieces} $fillers {
    dict set fillers $y [lsort -integer -index 0 $pieces]
  }
  set removed_fillers 0

  # Stretches under routed wires that stay, from eco_blocked.py
  if {[info exists ::blocked_file]} {
    set file [open $::blocked_file]
    foreach line [split [string trim [read $file]] "\n"] {
      set y [lindex $line 0]
      if {![dict exists $runs $y]} continue
      set free {}
      foreach run [dict get $runs $y] {
        lassign $run start end
        foreach {left right} [lrange $line 1 end] {
          if {$right <= $start || $left >= $end} continue
          if {$left > $start} {
            lappend free [list $start $left]
          }
          set start [expr {max($start, $right)}]
        }
        if {$start < $end} {
          lappend free [list $start $end]
        }
      }
      dict set runs $y $free
    }
    close $file
  }
}

# Stretches of each row that the kept wires cross, written from a DEF of the
# design as it stands, without the nets in the skip file
proc blocked_stretches {def skip} {
  global results
  set ::blocked_file $results/eco_blocked.txt
  set command [list python3 flow/eco_blocked.py $def $::blocked_file]
  if {$skip ne ""} {
    lappend command --skip $skip
  }
  puts [exec {*}$command]
}

proc place_in_fillers {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set want [expr {$target_x - $width / 2}]
  set best ""
  foreach y [dict keys $::runs] {
    set dy [expr {abs($y - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach run [dict get $::runs $y] {
      lassign $run start end
      if {$end - $start < $width} continue
      set origin [lindex [dict get $::rows $y] 1]
      set first [expr {$origin + (($start - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {$origin + (($end - $width - $origin) / $::site_width) * $::site_width}]
      if {$last < $first} continue
      set x [expr {$origin + (($want - $origin) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {$dy + abs($x - $want)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $x]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no room for [$inst getName]"
  }
  lassign $best cost y x
  set right [expr {$x + $width}]

  # runs and fillers of the row
  set row_runs {}
  foreach run [dict get $::runs $y] {
    lassign $run start end
    if {$x >= $start && $right <= $end} {
      if {$x > $start} { lappend row_runs [list $start $x] }
      if {$right < $end} { lappend row_runs [list $right $end] }
    } else {
      lappend row_runs $run
    }
  }
  dict set ::runs $y $row_runs
  set kept {}
  if {![dict exists $::fillers $y]} {
    dict set ::fillers $y {}
  }
  foreach piece [dict get $::fillers $y] {
    lassign $piece start end filler
    if {$end > $x && $start < $right} {
      odb::dbInst_destroy $filler
      incr ::removed_fillers
    } else {
      lappend kept $piece
    }
  }
  dict set ::fillers $y $kept

  $inst setOrient [lindex [dict get $::rows $y] 0]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

