# LEAF CLOCK GATES BY LOCATION
# Synthesis gives each enable one gate, whose flops may lie anywhere in the
# unit. After global placement the flops of each set of gates with the same
# clock, enable and test enable are regrouped: a group is cut in two across its
# longer side until it holds at most VENC_GATE_CLUSTER_SIZE clock pins within a
# half perimeter of VENC_GATE_CLUSTER_SPAN um, and gets one gate at its centre,
# one of the set's own gates or a copy with the same inputs. Every flop keeps
# the same gated clock. The root gates of the bank are left as they are, and a
# set that clocks an SRAM must stay one group, so that the SRAM keeps the gate
# of its wrapper.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master_name $::env(VENC_LEAF_GATE)
set gate_master [[ord::get_db] findMaster $gate_master_name]
set cluster_size $::env(VENC_GATE_CLUSTER_SIZE)
set cluster_span [expr {round($::env(VENC_GATE_CLUSTER_SPAN) * $dbu)}]

# Sets of gates with the same inputs
set sets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master_name || [regexp {^u_root_\w+\.u_cell$} [$inst getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set key {}
  foreach pin {CLK GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "gate clusters: [$inst getName]/$pin is not connected"
    }
    lappend key [$net getName]
  }
  dict lappend sets $key $inst
}

# Location of a clock pin, in database units
proc ::gate_cluster_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Cut a list of {x y iterm} in two across its longer side, at the median,
# until each part fits.
proc ::gate_cluster_split {points size span} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::gate_cluster_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [::gate_cluster_split [lrange $sorted $half end] $size $span]]
}

set gates_before 0
set gates_after 0
set copies 0
set removed 0
set pins_total 0
dict for {key gates} $sets {
  incr gates_before [llength $gates]
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set points {}
  set unused {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      lappend unused $gate
      continue
    }
    if {[llength [$net getBTerms]]} {
      error "gate clusters: the gated clock of [$gate getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend points [concat [::gate_cluster_point $iterm] [list $iterm]]
      }
    }
  }
  set used {}
  foreach gate $gates {
    if {$gate ni $unused} {
      lappend used $gate
    }
  }
  set gates [concat $used $unused]
  incr pins_total [llength $points]
  set clusters [::gate_cluster_split $points $cluster_size $cluster_span]
  if {[llength $clusters] > 1} {
    foreach point $points {
      if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
        error "gate clusters: [[lindex $gates 0] getName] clocks an SRAM and would be split"
      }
    }
  }
  lassign $key clk_name gate_name sce_name
  set index 0
  foreach cluster $clusters {
    if {$index < [llength $gates] && [lindex $gates $index] ni $unused} {
      set gate [lindex $gates $index]
      set net [[$gate findITerm GCLK] getNet]
    } else {
      set base [[lindex $gates 0] getName]
      set gate [odb::dbInst_create $block $gate_master "${base}_copy$index"]
      foreach pin {CLK GATE SCE} name [list $clk_name $gate_name $sce_name] {
        [$gate findITerm $pin] connect [$block findNet $name]
      }
      set net [odb::dbNet_create $block "${base}_copy${index}_gclk"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      lassign $point x y iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster] - [$gate_master getWidth] / 2}]
    set y [expr {$sum_y / [llength $cluster] - [$gate_master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
  foreach gate [lrange $gates $index end] {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {$net ne "NULL"} {
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "gate clusters: [$net getName] still has loads"
      }
      odb::dbNet_destroy $net
    }
    incr removed
  }
  incr gates_after [llength $clusters]
}
global_connect
puts [format "Gate clusters: %d leaf gates with %d enables and %d clock pins became %d gates (%d copies, %d removed), at most %d pins within %.0f um each" \
  $gates_before [dict size $sets] $pins_total $gates_after $copies $removed $cluster_size \
  [expr {double($cluster_span) / $dbu}]]
