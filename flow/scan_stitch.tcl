# SCAN DOMAINS
# Each scan flop belongs to the clock that reaches it through the tree and the
# clock gates. Chains 0 to 6 are on clk and chain 7 is on apb_pclk.
set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$::env(VENC_SCAN_MAP)]]

set domains [dict create clk {} apb_pclk {}]
foreach clock {clk apb_pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] in $scan_masters} {
      dict lappend domains $clock $inst
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
set assigned [expr {[llength [dict get $domains clk]] + [llength [dict get $domains apb_pclk]]}]
if {$assigned != $scan_flops} {
  error "Scan: $assigned of $scan_flops scan flops have exactly one clock domain"
}

# CHAIN ORDER
# A domain is cut into vertical strips of equal count, one chain each, and
# every strip is walked in a snake of 20 um bands from south to north.
proc snake_order {flops} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc strips {flops count} {
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $result
}

set chains {}
foreach strip [strips [dict get $domains clk] $::env(VENC_CORE_CHAINS)] {
  lappend chains [list clk [snake_order $strip]]
}
foreach strip [strips [dict get $domains apb_pclk] $::env(VENC_APB_CHAINS)] {
  lappend chains [list apb_pclk [snake_order $strip]]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port unsynchronized. Such a flop trades places with the one
# before it.
proc move_off_end {order} {
  set last [lindex $order end]
  if {[regexp {\.first_q\M} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

# STITCHING
# Each scan port meets its chain through a buffer of its own, which isolates
# the port and gives the shift path its first hold delay. The buffers start at
# the flop that they serve and are legalized with the rest of the placement.
# They are kept from timing repair, which would otherwise remove them.
proc port_buffer {name input output near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$near getLocation] x y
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
  port_buffer "scan_in_buffer_$index" $port_net $previous [lindex $flops 0]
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
  port_buffer "scan_out_buffer_$index" $previous $port_net [lindex $flops end]

  puts "Scan: chain $index on $clock, [llength $flops] flops"
  incr index
}

# The port buffers join the supply nets like every other cell.
global_connect
