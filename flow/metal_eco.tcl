source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VENC_METAL_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(VENC_METAL_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set report_file [open $::env(VENC_METAL_ECO_REPORT) w]

proc report_line {text} {
  puts "metal ECO: $text"
  puts $::report_file $text
}

# BEFORE
set start_block [ord::get_db_block]
set cells_before {}
foreach inst [$start_block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_line "start: $::env(VENC_METAL_ECO_START), [dict size $cells_before] cells"

# EDITS
global_route -start_incremental
source [file join [file dirname [info script]] metal_eco_edits.tcl]
foreach line $edit_lines {
  report_line $line
}

# WIRES
# Every changed net keeps its wire, and the router joins its new pins and
# cuts what reached the pins it lost. A net left without pins is removed.
# Nets whose wire lies on Metal3 and below, and the new ones, are held to
# Metal2 and Metal3, so that the change stays off the upper masks where it
# can.
proc top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $top
}

# No net may end above the fanout limit
foreach net $changed_nets {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads > $::env(VENC_METAL_ECO_FANOUT)} {
    error "metal ECO: [$net getName] drives $loads inputs, more than $::env(VENC_METAL_ECO_FANOUT)"
  }
}

# The changed nets, for the mask comparison
set nets_file [open $::env(VENC_METAL_ECO_NETS) w]
foreach name [lsort [lmap net $changed_nets {$net getName}]] {
  puts $nets_file $name
}
close $nets_file

set removed_nets 0
set low_nets {}
set high_nets {}
foreach net $changed_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr removed_nets
  } elseif {[top_layer $net] <= 3} {
    lappend low_nets [$net getName]
  } else {
    lappend high_nets [$net getName]
  }
}
report_line "nets: [llength $low_nets] held to Metal2 and Metal3, [llength $high_nets] with wire above Metal3, $removed_nets removed"
foreach name [lsort $high_nets] {
  report_line "wire above Metal3: $name"
}

# ROUTING
# The router may neither add nor move a cell here, so antenna violations are
# mended by wire alone.
# Every other routed signal net has its wire fixed, so that the router
# routes the changed nets around it and moves no other wire. The wires are
# marked routed again after the route.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWireType] eq "ROUTED" && [$net getWire] ne "NULL"
      && [lsearch -exact $changed_nets $net] < 0} {
    $net setWireType FIXED
    lappend held $net
  }
}
report_line "held: [llength $held] routed nets outside the change fixed for the route"
source $::env(VENC_METAL_ECO_ROUTE)
metal_eco_route $low_nets
foreach net $held {
  $net setWireType ROUTED
}
if {![design_is_routed]} {
  error "metal ECO: nets are left unrouted"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log]
if {$antennas} {
  error "metal ECO: $antennas antenna violations are left"
}
report_line "antenna violations: none"

# AFTER
# The base layers stay: the same cells of the same kind in the same places.
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend faults "added $name"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend faults "changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before] || [llength $faults]} {
  error "metal ECO: the base layers changed: [lrange $faults 0 9]"
}
report_line "cells: [dict size $cells_before], none added, removed, moved or resized"

# SPARE LIST
set list_file [open $::env(VENC_METAL_ECO_SPARES) w]
puts $list_file "# Written by flow/metal_eco.tcl: the spares that the metal-only change used"
puts $list_file "instance\tmaster\tpin\tnet"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used_spares] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      puts $list_file "[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
}
close $list_file
report_line "spares used: [llength $used_spares]"

close $report_file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(VENC_METAL_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
