source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VENC_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(VENC_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report $::env(VENC_ECO_REPORT)
set margin [expr {$::env(VENC_ECO_LIMIT_MARGIN) / 100.0}]
set port_distance $::env(VENC_ECO_PORT_DISTANCE)

# SIGN-OFF PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VENC_ECO_SPEF_[string toupper $corner])
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc distance {box x y} {
  return [um [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc report_line {text} {
  puts "ECO: $text"
  puts $::report_file $text
}

set report_file [open $report w]

# BEFORE
report_line "start: $::env(VENC_ECO_START)"
foreach corner $::env(CORNERS) {
  report_line "before, $corner: setup [format %.3f [worst_slack -max -corner $corner]] ns, hold [format %.3f [worst_slack -min -corner $corner]] ns"
}

# PINS NEAR THEIR LIMITS
# Read from the sign-off extraction, before anything moves. Every driver
# over (1 - margin) of its capacitance or slew limit is resized, if it is a
# buffer, or gets a buffer beside it, because the router's incremental pass
# may move neighbouring wires. A report with no row read stops the ECO.
set near_limits {}
foreach corner $::env(CORNERS) {
  set checks $report.$corner.limits
  report_check_types -max_capacitance -max_slew -max_count 500 -corner $corner -digits 5 > $checks
  set file [open $checks]
  set text [read $file]
  close $file
  set rows 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      continue
    }
    incr rows
    if {$value > (1.0 - $margin) * $limit} {
      dict set near_limits $pin "$corner [format %.4f $value] of [format %.4f $limit]"
    }
  }
  if {$rows == 0} {
    error "ECO: no row of $checks was read"
  }
}
dict for {pin text} $near_limits {
  report_line "near its limit: $pin, $text"
}

# LIBERTY LIMITS
# Capacitance limits of the slow corner's output pins, for sizing the cells
# that this ECO places.
set liberty_file [open [lindex $::env(SLOW_LIB_FILES) 0]]
set liberty [read $liberty_file]
close $liberty_file

proc max_capacitance {master pin} {
  if {![regexp -indices "cell \\(\"?$master\"?\\)" $::liberty cell] ||
      ![regexp -indices -start [lindex $cell 0] "pin \\(\"?$pin\"?\\)" $::liberty pin_start] ||
      ![regexp -start [lindex $pin_start 0] {max_capacitance\s*:\s*([0-9.]+)} $::liberty -> limit]} {
    error "ECO: no capacitance limit for $master/$pin in the slow Liberty"
  }
  return $limit
}

# Load of a net from its pins' bounding box, at the flow's wire capacitance
# per micron scaled to the slow corner, plus the input pins.
proc net_load {net} {
  set xs {}
  set ys {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    if {[$iterm isInputSignal]} {
      set port [get_property [get_pins [pin_name $iterm]] liberty_port]
      set pins [expr {$pins + [get_property $port capacitance]}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {$length * $::env(VENC_ECO_WIRE_CAP) + $pins}]
}

# Smallest buffer that drives the load within the margin
proc buffer_for {load} {
  foreach master $::env(VENC_ECO_BUFFERS) {
    if {$load <= (1.0 - $::margin) * [max_capacitance $master X]} {
      return $master
    }
  }
  error "ECO: no buffer drives [format %.3f $load] pF within the margin"
}

proc place_beside {inst x y} {
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New buffer between a driver and some of its loads, placed at (x, y)
set added 0
proc insert_buffer_at {net loads x y reason} {
  incr ::added
  set name eco_buffer_$::added
  set new_net [odb::dbNet_create $::block eco_net_$::added]
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] $name]
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      $load connect $new_net
    } else {
      $load disconnect
      $load connect $new_net
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  $inst setSourceType TIMING
  place_beside $inst $x $y
  lappend ::changed_nets $net $new_net
  lappend ::new_cells $inst
  report_line "added $name on [$net getName] ($reason)"
  return $inst
}

set changed_nets {}
set new_cells {}
set moved_cells {}
set resized_cells {}
set port_buffers {}

# ECO START
# The incremental global route follows every edit from here on.
remove_fillers
source $::env(FASTROUTE_TCL)

# Scan stitching marks its port buffers dont_touch. The mark is lifted for
# the ECO's edits and set again before the database is written. Spare cells
# and their tie nets keep it.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
    lappend untouchable $net
    $net setDoNotTouch 0
  }
}
global_route -start_incremental

# PORT BUFFERS
# A port's buffer is the one buffer on its net, from port buffering, scan
# stitching or hold repair. Clock ports keep their tree's root, which the
# clock tree freeze holds.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pin [$bterm getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set cells {}
  set diodes {}
  set far 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $inst
    } else {
      lappend cells $inst
    }
    set far [expr {max($far, [distance [$iterm getBBox] $x $y])}]
  }
  if {$far <= $port_distance} {
    continue
  }
  set port [$bterm getName]
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    set inst [lindex $cells 0]
    place_beside $inst $x $y
    foreach diode $diodes {
      place_beside $diode $x $y
      lappend moved_cells $diode
    }
    lappend moved_cells $inst
    lappend port_buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend changed_nets [$iterm getNet]
      }
    }
    report_line "moved [$inst getName] ([[$inst getMaster] getName]) beside $port, [format %.1f $far] um from it"
  } elseif {[$bterm getIoType] eq "INPUT" && [lsearch -exact [lmap cell $cells {is_buffer $cell}] 1] < 0} {
    set loads [lmap iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set iterm
    }]
    set inst [insert_buffer_at $net $loads $x $y "$port had no buffer, its loads up to [format %.1f $far] um away"]
    lappend port_buffers $inst

    # The port's diodes stay on the port's net, so they go beside the pin
    # too, where they guard the new buffer; left in place they would keep the
    # long wire on the pin.
    foreach diode $diodes {
      place_beside $diode $x $y
      lappend moved_cells $diode
    }
  } else {
    error "ECO: $port has [llength $cells] cells up to [format %.1f $far] um away and no single buffer"
  }
}

# LONG WIRES AFTER THE MOVES
# An input's buffer now drives the wire that the port drove, and is sized for
# it. An output's driver gets a buffer of its own beside it for the wire to
# the moved port buffer, so that its other loads see no extra delay.
foreach inst $port_buffers {
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {[[$output getNet] getBTerms] eq ""} {
    set load [net_load [$output getNet]]
    set master [buffer_for $load]
    if {$load > (1.0 - $margin) * [max_capacitance [[$inst getMaster] getName] X]} {
      report_line "resized [$inst getName] from [[$inst getMaster] getName] to $master for [format %.1f [expr {$load * 1000}]] fF"
      $inst swapMaster [$db findMaster $master]
      lappend resized_cells $inst
    }
  } else {
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set box [$driver getBBox]
    set load [expr {[net_load $net] - [get_property [get_property [get_pins [pin_name $input]] liberty_port] capacitance]}]
    set limit [max_capacitance [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
    if {$load > (1.0 - $margin) * $limit} {
      set buffer [insert_buffer_at $net [list $input] [$box xCenter] [$box yCenter] \
        "[pin_name $driver] would drive [format %.1f [expr {$load * 1000}]] fF to [$inst getName], limit [format %.0f [expr {$limit * 1000}]] fF"]
      $buffer swapMaster [$db findMaster [buffer_for $load]]
    }
  }
}

# DRIVERS NEAR THEIR LIMITS
# An input near its own limit, such as an SRAM pin with a tighter slew limit
# than the cells', gets a buffer beside it for itself alone.
dict for {name text} $near_limits {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    set box [$iterm getBBox]
    insert_buffer_at [$iterm getNet] [list $iterm] [$box xCenter] [$box yCenter] "$name at $text"
    continue
  }
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    report_line "left $name: not a cell's output"
    continue
  }
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    set master [buffer_for [net_load $net]]
    report_line "resized [$inst getName] from [[$inst getMaster] getName] to $master ($name at $text)"
    $inst swapMaster [$db findMaster $master]
    lappend resized_cells $inst
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        lappend changed_nets [$other getNet]
      }
    }
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  set box [$iterm getBBox]
  set buffer [insert_buffer_at $net $loads [$box xCenter] [$box yCenter] "$name at $text"]
  $buffer swapMaster [$db findMaster [buffer_for [net_load [[$buffer findITerm X] getNet]]]]
}

# HOLD
# Endpoints under the hold aim at the fast corner, with sign-off's
# extraction, get a delay cell beside their pin on a net of their own, where
# setup keeps its margin. The aim leaves room for grounded fill under a
# grounded TopMetal2 sheet, which took up to 0.03 ns of hold (make fill-bound).
set hold_aim $::env(VENC_ECO_HOLD_AIM)
set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
  -slack_max $hold_aim -sort_by_slack]
set delayed 0
foreach path $hold_paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    report_line "left hold [format %.3f $slack] ns at $name: not a cell's signal input"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $::env(VENC_ECO_HOLD_SETUP)} {
    report_line "left hold [format %.3f $slack] ns at $name: setup slack [format %.3f $setup] ns"
    continue
  }
  set box [$iterm getBBox]
  set cell [insert_buffer_at [$iterm getNet] [list $iterm] [$box xCenter] [$box yCenter] \
    "hold [format %.3f $slack] ns at $name"]
  $cell swapMaster [$db findMaster $::env(VENC_ECO_HOLD_CELL)]
  incr delayed
}
report_line "hold: $delayed delay cells for [llength $hold_paths] endpoints under $hold_aim ns at the fast corner"

# RESET BOUNDS IN TEST MODE
# In test mode rst_n and apb_presetn reach the flop resets through the
# synchronizers' bypass, and the shift mode bounds them to one core period.
# The flow times that path from the tree on (flow/post_cts.tcl); here it is
# timed with sign-off's extraction, and each round gives every buffer on a
# path under the aim the next drive up.
set reset_ports [get_ports {rst_n apb_presetn}]
set_case_analysis 1 [get_ports test_mode]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $reset_ports
set reset_aim $::env(VENC_ECO_RESET_AIM)
set drives {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
for {set round 1} {$round <= 4} {incr round} {
  set reset_paths [find_timing_paths -from $reset_ports -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $reset_aim]
  if {[llength $reset_paths] == 0} {
    break
  }
  set worst [get_property [lindex $reset_paths 0] slack]
  set upsized {}
  foreach path $reset_paths {
    foreach point [get_property $path points] {
      set iterm [$block findITerm [get_full_name [get_property $point pin]]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set step [lsearch -exact $drives [[$inst getMaster] getName]]
      if {$step < 0 || $step == [llength $drives] - 1 || [lsearch -exact $upsized $inst] >= 0} {
        continue
      }
      set master [lindex $drives [expr {$step + 1}]]
      report_line "resized [$inst getName] from [[$inst getMaster] getName] to $master (reset bound, [format %.3f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]])"
      $inst swapMaster [$db findMaster $master]
      lappend upsized $inst
      lappend resized_cells $inst
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend changed_nets [$other getNet]
        }
      }
    }
  }
  report_line "reset bound, round $round: [llength $reset_paths] endpoints under $reset_aim ns, worst [format %.3f $worst] ns, [llength $upsized] buffers upsized"
  if {[llength $upsized] == 0} {
    break
  }
}
set reset_paths [find_timing_paths -from $reset_ports -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
report_line "reset bound: worst slack [format %.3f [get_property [lindex $reset_paths 0] slack]] ns from rst_n or apb_presetn in test mode"
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# LEGALIZATION
# Every cell that this ECO did not place or move is locked.
set own [lsort -unique [concat $moved_cells $new_cells $resized_cells]]
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $own $inst] < 0} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# A pin under a clock net's Metal2 wire makes the router move that wire to
# reach the pin. Such a cell goes a few sites along its row, and is placed
# again, until no clock wire crosses its pins.
set bin_width 10000
set clock_bins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set bin [expr {[$shape xMin] / $bin_width}]} {$bin <= [$shape xMax] / $bin_width} {incr bin} {
      dict lappend clock_bins $bin $rect
    }
  }
}

proc clock_wire_over_pins {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    for {set bin [expr {[$box xMin] / $::bin_width}]} {$bin <= [$box xMax] / $::bin_width} {incr bin} {
      if {![dict exists $::clock_bins $bin]} {
        continue
      }
      foreach rect [dict get $::clock_bins $bin] {
        lassign $rect x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach step {2.4 -2.4 4.8 -4.8 7.2 -7.2} {
  set crossed [lmap inst $own { if {![clock_wire_over_pins $inst]} continue; set inst }]
  if {[llength $crossed] == 0} {
    break
  }
  foreach inst $crossed {
    lassign [$inst getLocation] x y
    report_line "clock wire over the pins of [$inst getName] at [um $x] [um $y], moved by $step um"
    $inst setLocation [expr {$x + round($step * [$block getDbUnitsPerMicron])}] $y
  }
  detailed_placement
}
foreach inst $own {
  if {[clock_wire_over_pins $inst]} {
    report_line "clock wire over the pins of [$inst getName] still"
  }
}

dict for {inst original} $status {
  $inst setPlacementStatus $original
}
foreach inst $own {
  report_line "placed [$inst getName] ([[$inst getMaster] getName]) at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}
check_placement -verbose

# DECAPS
# Put back before the router runs, as in the flow. Gaps that the ECO left as
# they were get the same decaps.
filler_placement -prefix DECAP_ $::env(VENC_DECAP_CELLS)
global_connect

# ROUTING
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  report_line "rerouted [$net getName]"
}
# New wires stay below Metal5. On the upper layers they met the trunks and
# long wires, which the router then moved, clock nets among them.
source $::env(VENC_ECO_ROUTE)
eco_route_layers $::env(VENC_ECO_LAYERS) [lmap net $changed_nets { get_nets [$net getName] }]
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  remove_fillers
  repair_antennas
  filler_placement -prefix DECAP_ $::env(VENC_DECAP_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# FILL AND SUPPLIES
foreach object $untouchable {
  $object setDoNotTouch 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set resized_start [lmap inst [lsort -unique $resized_cells] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  set inst
}]
report_line "cells moved [llength $moved_cells] (port buffers and their diodes), added [llength $new_cells], resized [llength $resized_start], nets rerouted [llength $changed_nets]"
close $report_file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(VENC_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

