# SPARE CELL PLAN
# Group centres come from the core, the macros and the frozen pin plan only,
# so every layout of this floorplan gets the same groups. Each logic region
# (the two bands and the three pieces of the spine) holds one line of groups,
# or two staggered lines inset from its long edges where it is tall enough.

proc spare_plan_box {name} {
  set inst [[ord::get_db_block] findInst $name.u_macro]
  if {$inst eq "NULL"} {
    error "Spare plan: macro $name.u_macro not found"
  }
  return [$inst getBBox]
}

# Logic regions as {name x_min y_min x_max y_max} in database units
proc spare_plan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(VENC_MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]
  foreach name {ls0 ls1 ls2 ls3 rec ls4 ctx rbuf} {
    set $name [spare_plan_box u_$name]
  }
  set band2_bottom [expr {max([$ctx yMax], [$rbuf yMax]) + $halo}]
  set band2_top [expr {min([$rec yMin], [$ls4 yMin]) - $halo}]
  set band1_bottom [expr {max([$ls2 yMax], [$ls3 yMax]) + $halo}]
  set band1_top [expr {min([$ls0 yMin], [$ls1 yMin]) - $halo}]
  # The CTX macro is lower than the RBUF macro beside it, which leaves a strip
  # of rows above it and below band 2.
  set strip [list south_west [$core xMin] [expr {[$ctx yMax] + $halo}] [$ctx xMax] $band2_bottom]
  return [list $strip \
    [list band2 [$core xMin] $band2_bottom [$core xMax] $band2_top] \
    [list band1 [$core xMin] $band1_bottom [$core xMax] $band1_top] \
    [list spine_south [expr {[$ctx xMax] + $halo}] [$core yMin] [expr {[$rbuf xMin] - $halo}] $band2_bottom] \
    [list spine_middle [expr {max([$rec xMax], [$ls2 xMax]) + $halo}] $band2_top \
                       [expr {min([$ls4 xMin], [$ls3 xMin]) - $halo}] $band1_bottom] \
    [list spine_north [expr {[$ls0 xMax] + $halo}] $band1_top [expr {[$ls1 xMin] - $halo}] [$core yMax]]]
}

# Group centres as {name x y region} in database units. A region that is
# tall enough gets a line of groups at the middles of its pitches and a line
# at their ends, each inset from a long edge, so every point of it lies within
# about the inset and half a pitch of a group. A lower region gets one line
# along its middle, at a pitch that keeps its corners within VENC_SPARE_NEAR
# of a group. A group is named by its centre in whole microns, so the nearest
# group to any point follows from the names alone.
proc spare_plan_groups {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {$::env(VENC_SPARE_PITCH) * $dbu}]
  set inset [expr {$::env(VENC_SPARE_INSET) * $dbu}]
  set near [expr {$::env(VENC_SPARE_NEAR) * $dbu}]
  set margin [expr {$::env(VENC_SPARE_ROW_WIDTH) * $dbu / 2.0}]
  set groups {}
  foreach region [spare_plan_regions] {
    lassign $region region_name left bottom right top
    set width [expr {double($right - $left)}]
    set height [expr {double($top - $bottom)}]
    set points {}
    if {$height >= 4 * $inset} {
      set count [expr {max(1, round($width / $pitch))}]
      set step [expr {$width / $count}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [list [expr {$left + ($i + 0.5) * $step}] [expr {$bottom + $inset}]]
      }
      for {set i 0} {$i <= $count} {incr i} {
        set x [expr {min(max($left + $i * $step, $left + $margin), $right - $margin)}]
        lappend points [list $x [expr {$top - $inset}]]
      }
    } else {
      set count [expr {max(1, int(ceil($width / (2 * ($near - $height / 2)))))}]
      set step [expr {$width / $count}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [list [expr {$left + ($i + 0.5) * $step}] [expr {$bottom + $height / 2}]]
      }
    }
    foreach point $points {
      lassign $point x y
      set x [expr {round($x)}]
      set y [expr {round($y)}]
      set name [format "spare_%04d_%04d" [expr {round($x / double($dbu))}] [expr {round($y / double($dbu))}]]
      lappend groups [list $name $x $y $region_name]
    }
  }
  return $groups
}

# Centre of the APB pins, from the frozen pin plan table
proc spare_plan_apb_centre {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $::env(VENC_PIN_PLAN)]
  set xs {}
  set ys {}
  foreach line [split [read $file] "\n"] {
    set fields [split $line ,]
    if {[lindex $fields 1] eq "apb"} {
      lappend xs [lindex $fields 4]
      lappend ys [lindex $fields 5]
    }
  }
  close $file
  if {![llength $xs]} {
    error "Spare plan: no APB pin in $::env(VENC_PIN_PLAN)"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# Masters of each group, in placement order, with the APB supplement in the
# groups nearest the APB pins. Tie cells are not listed.
proc spare_plan_contents {} {
  lassign [spare_plan_apb_centre] apb_x apb_y
  set groups [spare_plan_groups]
  set by_distance [lsort -real -index 0 [lmap group $groups {
    lassign $group name x y
    list [expr {abs($x - $apb_x) + abs($y - $apb_y)}] $name
  }]]
  set apb_groups [lmap item [lrange $by_distance 0 [expr {$::env(VENC_SPARE_APB_GROUPS) - 1}]] {lindex $item 1}]
  set contents {}
  foreach group $groups {
    set name [lindex $group 0]
    set masters {}
    set kinds $::env(VENC_SPARE_KINDS)
    if {$name in $apb_groups} {
      set kinds [concat $kinds $::env(VENC_SPARE_APB_KINDS)]
    }
    foreach {master count} $kinds {
      for {set i 0} {$i < $count} {incr i} {
        lappend masters $master
      }
    }
    dict set contents $name $masters
  }
  return $contents
}

# Short kind of a master, as used in the cell names
proc spare_plan_kind {master} {
  return [regsub {^sg13g2_} $master {}]
}
