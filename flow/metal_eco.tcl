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
# A net that lost a pin is routed anew, since its wire still reaches the
# pin. A net that only gained pins keeps its wire and the router joins the
# new pins to it. A net left without pins is removed.
set removed_nets 0
set rerouted {}
set extended {}
foreach net $changed_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr removed_nets
    continue
  }
  if {[lsearch -exact $lost_pins $net] >= 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  } else {
    lappend extended [$net getName]
  }
}
report_line "nets: [llength $rerouted] routed anew, [llength $extended] extended, $removed_nets removed"
foreach name [lsort $rerouted] {
  report_line "routed anew: $name"
}
foreach name [lsort $extended] {
  report_line "extended: $name"
}

# ROUTING
# The router may neither add nor move a cell here, so antenna violations are
# mended by wire alone.
global_route -end_incremental
source $::env(VENC_METAL_ECO_ROUTE)
if {![design_is_routed]} {
  error "metal ECO: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log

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
