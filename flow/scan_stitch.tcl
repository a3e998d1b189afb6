# SCAN DOMAINS
# Each scan flop belongs to the clock that reaches it through the tree and the
# clock gates. Chains 0 to 6 are on clk and chain 7 is on apb_pclk. Spare
# flops have a tied clock and stay off the chains.
set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$::env(VENC_SCAN_MAP)]]

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

set domains [dict create clk {} apb_pclk {}]
foreach clock {clk apb_pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] in $scan_masters && ![is_spare $inst]} {
      dict lappend domains $clock $inst
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![is_spare $inst]} {
    incr scan_flops
  }
}
set assigned [expr {[llength [dict get $domains clk]] + [llength [dict get $domains apb_pclk]]}]
if {$assigned != $scan_flops} {
  error "Scan: $assigned of $scan_flops scan flops have exactly one clock domain"
}

# CHAIN ORDER
# Chains fan out from their scan pins. A domain is cut by the angle around the
# centre of its chains' pins into sectors of equal count, one chain each. A
# chain walks out on one half of its sector in arcs of 20 um and comes back on
# the other half, so that both its ends are the flops of the sector nearest
# the pins. Chains 0 to 6 have their pins on the south edge and chain 7 on the
# north edge beside the APB flops (pin plan 2.0).
proc pin_centre {first count} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  for {set index $first} {$index < $first + $count} {incr index} {
    foreach kind {in out} {
      set bterm [$block findBTerm "scan_${kind}\[$index\]"]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "Scan: scan_${kind}\[$index\] is not placed"
      }
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc polar {flop} {
  lassign $::scan_centre centre_x centre_y
  lassign [$flop getLocation] x y
  set dx [expr {double($x - $centre_x)}]
  set dy [expr {double($y - $centre_y)}]
  return [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}

proc by_angle {flops} {
  set keyed [lmap flop $flops {list [lindex [polar $flop] 0] $flop}]
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

# Flops in arcs of 20 um, walked back and forth across the half sector
proc arc_order {flops} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [polar $flop] angle radius
    set arc [expr {int($radius / $band)}]
    set along [expr {$arc % 2 ? -$angle : $angle}]
    lappend keyed [list $arc $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc fold {flops} {
  set sorted [by_angle $flops]
  set half [expr {[llength $sorted] / 2}]
  set out [arc_order [lrange $sorted 0 [expr {$half - 1}]]]
  set back [lreverse [arc_order [lrange $sorted $half end]]]
  return [concat $out $back]
}

# The first (count mod N) sectors get one flop more, so chains differ by one
# flop at most.
proc sectors {flops count} {
  set sorted [by_angle $flops]
  set size [expr {[llength $sorted] / $count}]
  set longer [expr {[llength $sorted] % $count}]
  set result {}
  set first 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$size + ($i < $longer ? 1 : 0)}]
    lappend result [lrange $sorted $first [expr {$first + $length - 1}]]
    incr first $length
  }
  return $result
}

# CHAIN ENDS
# A sector's nearest flops can lie far from the pins where the sector points
# into the die. The 2N flops of the domain nearest the pins are therefore set
# aside as the chains' ends, taken in pairs in order of angle, and the sectors
# are cut from the rest.
proc domain_chains {clock flops count} {
  set keyed [lmap flop $flops {list [lindex [polar $flop] 1] $flop}]
  set by_distance [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set ends [by_angle [lrange $by_distance 0 [expr {2 * $count - 1}]]]
  set result {}
  set index 0
  foreach sector [sectors [lrange $by_distance [expr {2 * $count}] end] $count] {
    set first [lindex $ends [expr {2 * $index}]]
    set last [lindex $ends [expr {2 * $index + 1}]]
    lappend result [list $clock [concat [list $first] [fold $sector] [list $last]]]
    incr index
  }
  return $result
}

set chains {}
set ::scan_centre [pin_centre 0 $::env(VENC_CORE_CHAINS)]
lappend chains {*}[domain_chains clk [dict get $domains clk] $::env(VENC_CORE_CHAINS)]
set ::scan_centre [pin_centre $::env(VENC_CORE_CHAINS) $::env(VENC_APB_CHAINS)]
lappend chains {*}[domain_chains apb_pclk [dict get $domains apb_pclk] $::env(VENC_APB_CHAINS)]

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port unsynchronized. The nearest flop before the end that is
# not a first stage moves to the end.
proc is_first_stage {flop} {
  return [regexp {\.first_q\M} [$flop getName]]
}

proc move_off_end {order} {
  if {![is_first_stage [lindex $order end]]} {
    return $order
  }
  for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
    set flop [lindex $order $i]
    if {![is_first_stage $flop]} {
      return [concat [lreplace $order $i $i] [list $flop]]
    }
  }
  error "Scan: every flop of a chain is a synchronizer's first stage"
}

# STITCHING
# Each scan port meets its chain through a buffer of its own, which isolates
# the port and gives the shift path its first hold delay. The buffers start
# beside their pins, since the chain ends lie near them, and are legalized
# with the rest of the placement. They are kept from timing repair, which
# would otherwise remove them.
proc port_buffer {name input output port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign $chain clock flops
  set flops [move_off_end $flops]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
  port_buffer "scan_in_buffer_$index" $port_net $previous $scan_in
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q] "[$flop getName]_scan"]
  }

  # The RTL ties scan_out low. The port leaves the tie net, and the tie cell
  # and port buffer that then drive nothing go with it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1
         && [[lindex [$tied getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  set port_net [odb::dbNet_create $block "scan_out_port\[$index\]"]
  $scan_out connect $port_net
  port_buffer "scan_out_buffer_$index" $previous $port_net $scan_out

  puts "Scan: chain $index on $clock, [llength $flops] flops"
  incr index
}

# The port buffers join the supply nets like every other cell.
global_connect
