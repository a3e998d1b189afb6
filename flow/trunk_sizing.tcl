# TRUNK SIZING
# The trunk of each clock, from its port to the root gates and the free-clock
# flops, switches in every cycle, idle or not. The tree builder sizes its
# buffers for balance alone and left 16-drive buffers on single root gates,
# and it delays the free-clock flops of clk to the latest register behind the
# gates through chains of single buffers.
#
# Two steps follow, both held to the arrival and slew of every trunk sink in
# the tree as built:
# - A buffer of the clk trunk with nothing but free-clock flops below it is
#   taken out where those flops then take their clock no earlier than the
#   earliest register behind the root gates, so that no two registers of clk
#   lie farther apart than in the tree as built, and no more than
#   VENC_TRUNK_FREE_EARLY earlier than before. Repair then times every path
#   at their new arrival.
# - Each trunk buffer is then made as small as its load allows: the smallest
#   size at which every trunk sink keeps its slew under the aim and arrives
#   within the window of its arrival before, so the trees below the root gates
#   keep their balance.

proc trunk_is_gate {master} {
  return [regexp {^sg13g2_s?lgcp_} $master]
}

proc trunk_is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

# Trunk buffers from the port down, and the sinks where the trunk ends
proc trunk_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set sinks {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[trunk_is_buffer [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc trunk_state {pins} {
  return [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]}]
}

# Every sink within its window: [earliest, latest] arrival and the slew aim
proc trunk_fits {pins windows} {
  foreach pin $pins window $windows now [trunk_state $pins] {
    lassign $window earliest latest slew_aim
    lassign $now arrival slew
    if {$arrival > $latest || $arrival < $earliest || $slew > $slew_aim} {
      return 0
    }
  }
  return 1
}

# The buffers of a trunk with free-clock flops alone below them
proc trunk_free_buffers {buffers} {
  set free {}
  foreach inst $buffers {
    set only_flops 1
    set frontier [list $inst]
    while {[llength $frontier] && $only_flops} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set master [[[$iterm getInst] getMaster] getName]
          if {[trunk_is_buffer $master]} {
            lappend frontier [$iterm getInst]
          } elseif {[trunk_is_gate $master] || ![[[$iterm getInst] getMaster] isSequential]} {
            set only_flops 0
          }
        }
      }
    }
    if {$only_flops} {
      lappend free $inst
    }
  }
  return $free
}

# Moves a buffer's loads onto its input net; returns what restores them
proc trunk_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $input
  }
  return [list $output $moved]
}

proc trunk_restore {undo} {
  lassign $undo output moved
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
}

proc trunk_size {port} {
  lassign [trunk_buffers $port] buffers sinks
  set pins [lmap iterm $sinks {sta::db_to_sta_pin $iterm}]
  set before [trunk_state $pins]

  # Windows of the sinks. Free-clock flops of clk may come as early as the
  # earliest register behind the root gates.
  set floor ""
  if {$port eq "clk"} {
    set free [dict create]
    foreach iterm $sinks pin $pins {
      if {![trunk_is_gate [[[$iterm getInst] getMaster] getName]]} {
        dict set free [get_full_name $pin] 1
      }
    }
    foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
      if {[dict exists $free [get_full_name $pin]] || [trunk_is_gate [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && ($floor eq "" || $arrival < $floor)} {
        set floor $arrival
      }
    }
  }
  set windows {}
  foreach iterm $sinks previous $before {
    lassign $previous arrival slew
    set earliest [expr {$arrival - $::env(VENC_TRUNK_EARLY)}]
    set master [[$iterm getInst] getMaster]
    if {$floor ne "" && [$master isSequential] && ![trunk_is_gate [$master getName]]} {
      set earliest [expr {min($earliest, max($floor, $arrival - $::env(VENC_TRUNK_FREE_EARLY)))}]
    }
    lappend windows [list $earliest [expr {$arrival + $::env(VENC_TRUNK_LATE)}] [expr {max($slew, $::env(VENC_TRUNK_SLEW))}]]
  }

  # Buffers with free-clock flops alone below them, from the port down
  set removed {}
  if {$floor ne ""} {
    foreach inst [trunk_free_buffers $buffers] {
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      set undo [trunk_bypass $inst]
      estimate_parasitics -placement
      if {[trunk_fits $pins $windows]} {
        lappend removed $inst
      } else {
        trunk_restore $undo
        estimate_parasitics -placement
      }
    }
    foreach inst $removed {
      set output [[$inst findITerm X] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    lassign [trunk_buffers $port] buffers sinks
  }

  # Sizes, from the sinks up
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
      if {[trunk_fits $pins $windows]} {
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
  if {![trunk_fits $pins $windows]} {
    error "trunk sizing: a sink of the $port trunk left its window"
  }
  set floor_text [expr {$floor eq "" ? "" : [format ", free-clock flops no earlier than %.3f ns" $floor]}]
  puts "Trunk sizing of $port: [llength $removed] buffers taken out$floor_text, $resized of [llength $buffers] made smaller ($saved_drive drive units), [llength $sinks] sinks held"
}

foreach port $::env(VENC_TRUNK_CLOCKS) {
  trunk_size $port
}
