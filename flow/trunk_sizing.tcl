# TRUNK SIZING
# The trunk from clk to the root gates and the free-clock flops switches in
# every cycle, idle or not. The tree builder sizes its buffers for balance
# alone and left 16-drive buffers on single root gates. Each trunk buffer is
# made as small as its load allows: the smallest size at which every trunk
# sink keeps its slew under the aim and arrives within the window of its
# arrival before, so the trees below the root gates keep their balance.
proc trunk_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  set sinks {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend sinks [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return [list $buffers $sinks]
}

proc trunk_state {sinks} {
  return [lmap pin $sinks {list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]}]
}

proc trunk_fits {sinks before} {
  foreach pin $sinks previous $before now [trunk_state $sinks] {
    lassign $previous arrival slew
    lassign $now new_arrival new_slew
    if {$new_arrival > $arrival + $::env(VENC_TRUNK_LATE) || $new_arrival < $arrival - $::env(VENC_TRUNK_EARLY) ||
        $new_slew > max($slew, $::env(VENC_TRUNK_SLEW))} {
      return 0
    }
  }
  return 1
}

lassign [trunk_buffers] buffers sinks
set before [trunk_state $sinks]
set resized 0
set saved_drive 0
foreach inst [lreverse $buffers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} {
    continue
  }
  set kept $master
  foreach smaller [lsort -integer -decreasing [lmap size {1 2 4 8} {expr {$size < $drive ? $size : [continue]}}]] {
    replace_cell [$inst getName] sg13g2_${kind}_$smaller
    if {[trunk_fits $sinks $before]} {
      set kept sg13g2_${kind}_$smaller
    } else {
      break
    }
  }
  replace_cell [$inst getName] $kept
  if {$kept ne $master} {
    incr resized
    regexp {_(\d+)$} $kept -> kept_drive
    incr saved_drive [expr {$drive - $kept_drive}]
  }
}
puts "Trunk sizing: $resized of [llength $buffers] trunk buffers made smaller ($saved_drive drive units), [llength $sinks] sinks held"
