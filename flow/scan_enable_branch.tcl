# SCAN ENABLE BRANCH
# The root gates and the free-clock flops take their clock from the clk trunk,
# about a nanosecond ahead of the registers behind the gates, so scan_en has
# that much less time to reach their scan enables than the rest. Placement
# buffers scan_en for slew alone, and its way to the gate bank ran through a
# chain of about 30 buffers across the die; whether repair mended it depended
# on small changes elsewhere. These scan enables get a branch of their own from
# the port's input buffer: buffers spaced evenly on the straight way from that
# buffer to the centre of the pins. Needs the procedures of trunk_sizing.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[regexp {^input\d+$} [[$iterm getInst] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "scan enable branch: scan_en has no input buffer"
}
set source_net [[$port_buffer findITerm X] getNet]

# The scan enables of the clk trunk's sinks that scan_en drives
proc scan_enable_driven {iterm port_net} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
  }
  return 0
}
lassign [trunk_buffers clk] trunk_cells trunk_sinks
set pins {}
foreach sink $trunk_sinks {
  set enable [[$sink getInst] findITerm SCE]
  if {$enable ne "NULL" && [scan_enable_driven $enable $port_net]} {
    lappend pins $enable
  }
}
if {![llength $pins]} {
  error "scan enable branch: no scan enable of a clk trunk sink is driven by scan_en"
}

# Groups of pins, each within VENC_SCAN_BRANCH_SPAN um of its first pin, and
# for each a chain of buffers from the input buffer, one at least every
# VENC_SCAN_BRANCH_STEP um of the straight way, the last at the group's centre.
set span [expr {$::env(VENC_SCAN_BRANCH_SPAN) * $dbu}]
set groups {}
foreach enable $pins {
  lassign [[$enable getInst] getLocation] x y
  set placed 0
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g] gx gy members
    if {abs($x - $gx) + abs($y - $gy) <= $span} {
      lset groups $g [list $gx $gy [concat $members [list $enable]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $enable]]
  }
}
set master [[ord::get_db] findMaster $::env(VENC_SCAN_BRANCH_CELL)]
lassign [$port_buffer getLocation] x0 y0
set made 0
set report {}
foreach group $groups {
  lassign $group gx gy members
  set x_sum 0.0
  set y_sum 0.0
  foreach enable $members {
    lassign [[$enable getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x1 [expr {$x_sum / [llength $members]}]
  set y1 [expr {$y_sum / [llength $members]}]
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($::env(VENC_SCAN_BRANCH_STEP) * $dbu))))}]
  set net $source_net
  for {set i 1} {$i <= $count} {incr i} {
    incr made
    set inst [odb::dbInst_create $block $master scan_enable_branch_$made]
    set out [odb::dbNet_create $block scan_enable_branch_net_$made]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {int($x0 + ($x1 - $x0) * $i / double($count))}] [expr {int($y0 + ($y1 - $y0) * $i / double($count))}]
    $inst setPlacementStatus PLACED
    set net $out
  }
  foreach enable $members {
    $enable disconnect
    $enable connect $net
  }
  lappend report [format "%d at (%.0f, %.0f) um through %d" [llength $members] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $count]
}
global_connect

# Buffers of scan_en's old way that now drive nothing
set tree {}
set frontier [list $source_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree $inst
    set output [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      lappend frontier [$output getNet]
    }
  }
}
set removed 0
foreach inst [lreverse $tree] {
  set output [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
  set out_net [$output getNet]
  if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$out_net ne "NULL"} {
    odb::dbNet_destroy $out_net
  }
  incr removed
}
puts "Scan enable branch: [llength $pins] scan enables of clk trunk sinks in [llength $groups] groups on $made $::env(VENC_SCAN_BRANCH_CELL) ([join $report {, }]), $removed idle buffers removed"
