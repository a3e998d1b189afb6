# SPARE CELLS
# The groups of the spare cell plan are placed as fixed blocks of rows before
# global placement, so that placement, the tree and routing all see them.
# Every input, clock pins included, is tied low through a tie cell of the
# group, no tie drives more than the Liberty fanout limit, and outputs stay
# open. Spares and their tie
# nets are dont_touch, so that repair and the ECO leave them alone.
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::row_width [expr {round($::env(VENC_SPARE_ROW_WIDTH) * $dbu)}]
set tie_master [$db findMaster $::env(VENC_SPARE_TIE)]
set tie_fanout $::env(VENC_SPARE_TIE_FANOUT)

# Boxes of the cells placed so far (capture registers and root gates)
set ::occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend ::occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_free {x_min y_min x_max y_max} {
  foreach box $::occupied {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 0
    }
  }
  return 1
}

# Inputs of a group's cells, tie cells added one for each VENC_SPARE_TIE_FANOUT
proc spare_inputs {masters} {
  set count 0
  foreach name $masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr count
      }
    }
  }
  return $count
}

# Rows of cells for one group, each at most row_width wide
proc spare_layout {masters} {
  set lines {}
  set line {}
  set width 0
  foreach name [lsort -command {apply {{a b} {
      expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}}}} $masters] {
    set master_width [[[ord::get_db] findMaster $name] getWidth]
    set placed 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
      lassign [lindex $lines $i] used cells
      if {$used + $master_width <= $::row_width} {
        lset lines $i [list [expr {$used + $master_width}] [concat $cells [list $name]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend lines [list $master_width [list $name]]
    }
  }
  return $lines
}

# Cell rows that contain x, sorted from south to north
proc spare_rows_at {x} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

# PLACEMENT
set contents [spare_plan_contents]
set placed_cells 0
set tie_count 0
foreach group [spare_plan_groups] {
  lassign $group group_name group_x group_y
  set masters [dict get $contents $group_name]
  set ties [expr {int(ceil([spare_inputs $masters] / double($tie_fanout)))}]
  for {set i 0} {$i < $ties} {incr i} {
    lappend masters $::env(VENC_SPARE_TIE)
  }
  set lines [spare_layout $masters]

  # Rows nearest the centre, then the nearest offset in sites that is free in
  # all of them
  set rows [spare_rows_at $group_x]
  set nearest 0
  set best {}
  for {set i 0} {$i < [llength $rows]} {incr i} {
    set box [[lindex $rows $i] getBBox]
    set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $group_y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set nearest $i
    }
  }
  set first [expr {$nearest - ([llength $lines] - 1) / 2}]
  set group_rows [lrange $rows $first [expr {$first + [llength $lines] - 1}]]
  if {$first < 0 || [llength $group_rows] != [llength $lines]} {
    error "Spare cells: no [llength $lines] rows at $group_name"
  }
  set site [[[lindex $group_rows 0] getSite] getWidth]
  set found ""
  for {set step 0} {$step < 400 && $found eq ""} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set fits 1
    foreach row $group_rows line $lines {
      set box [$row getBBox]
      lassign $line used
      set left [expr {[$box xMin] + round(($group_x - $used / 2 + $shift - [$box xMin]) / double($site)) * $site}]
      if {$left < [$box xMin] || $left + $used > [$box xMax] || ![spare_free $left [$box yMin] [expr {$left + $used}] [$box yMax]]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set found $shift
    }
  }
  if {$found eq ""} {
    error "Spare cells: no free sites for $group_name"
  }

  set kinds_seen [dict create]
  set cells {}
  foreach row $group_rows line $lines {
    set box [$row getBBox]
    lassign $line used names
    set x [expr {[$box xMin] + round(($group_x - $used / 2 + $found - [$box xMin]) / double($site)) * $site}]
    foreach name $names {
      set kind [spare_plan_kind $name]
      dict incr kinds_seen $kind
      set inst [odb::dbInst_create $block [$db findMaster $name] "${group_name}_${kind}_[expr {[dict get $kinds_seen $kind] - 1}]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set width [[$inst getMaster] getWidth]
      lappend ::occupied [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
      set x [expr {$x + $width}]
      lappend cells $inst
      incr placed_cells
    }
  }

  # TIES
  set tie_cells {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $::env(VENC_SPARE_TIE)} {
      lappend tie_cells $inst
    }
  }
  set tie_index 0
  set tie_nets {}
  set loads 0
  set net "NULL"
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $::env(VENC_SPARE_TIE)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$net eq "NULL" || $loads == $tie_fanout} {
        set tie [lindex $tie_cells $tie_index]
        set net [odb::dbNet_create $block "${group_name}_tie_$tie_index"]
        lappend tie_nets $net
        foreach tie_iterm [$tie getITerms] {
          if {[[$tie_iterm getMTerm] getSigType] eq "SIGNAL"} {
            $tie_iterm connect $net
          }
        }
        incr tie_index
        set loads 0
      }
      $iterm connect $net
      incr loads
    }
  }
  incr tie_count $tie_index

  # Marked only now, because a dont_touch cell or net cannot be connected
  foreach object [concat $cells $tie_nets] {
    $object setDoNotTouch 1
  }
}
global_connect
puts "Spare cells: [llength [spare_plan_groups]] groups, $placed_cells cells with $tie_count tie cells"
