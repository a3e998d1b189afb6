read_db $::env(VENC_FILL_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

set report_file [open $::env(VENC_FILL_REPORT) w]

proc report_line {text} {
  puts "fill: $text"
  puts $::report_file $text
}

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# BEFORE
if {[llength [$block getFills]] != 0} {
  error "fill: the start database already holds [llength [$block getFills]] fill shapes"
}
set nets_before [llength [$block getNets]]
set cells_before [llength [$block getInsts]]
report_line "start: $::env(VENC_FILL_START), $cells_before cells, $nets_before nets"

# KEEP-OUTS
# The fill keeps its spacing from every shape in the database, so each keep-out
# is drawn as a special wire of a temporary net, which is removed after the fill.
set keepout [odb::dbNet_create $block fill_keepout]
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set keepout_boxes [dict create]

proc keep_out {layer x1 y1 x2 y2 kind} {
  set x1 [expr {max(0, $x1)}]
  set y1 [expr {max(0, $y1)}]
  set x2 [expr {min($::width, $x2)}]
  set y2 [expr {min($::height, $y2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  odb::dbSBox_create $::keepout_wire $layer $x1 $y1 $x2 $y2 NONE
  dict incr ::keepout_boxes $kind
}

# Signal pin openings, as the abstract cuts them from its obstructions
set clearance [to_dbu $::env(VENC_FILL_PIN_CLEARANCE)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$y1 <= 0} {
        keep_out $layer [expr {$x1 - $clearance}] 0 [expr {$x2 + $clearance}] $y2 pin
      } elseif {$y2 >= $height} {
        keep_out $layer [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] $height pin
      } elseif {$x1 <= 0} {
        keep_out $layer 0 [expr {$y1 - $clearance}] $x2 [expr {$y2 + $clearance}] pin
      } elseif {$x2 >= $width} {
        keep_out $layer $x1 [expr {$y1 - $clearance}] $width [expr {$y2 + $clearance}] pin
      } else {
        error "fill: pin [$bterm getName] lies on no die edge"
      }
    }
  }
}

# Die edge
# A thin strip along each edge keeps the fill at its spacing to others from
# the edge, where the chip's own shapes may come right up to the block.
set strip 10
foreach name $::env(VENC_FILL_LAYERS) {
  set layer [$tech findLayer $name]
  keep_out $layer 0 0 $width $strip edge
  keep_out $layer 0 [expr {$height - $strip}] $width $height edge
  keep_out $layer 0 0 $strip $height edge
  keep_out $layer [expr {$width - $strip}] 0 $width $height edge
}

# SRAMs, on the layers that they draw
set macro_halo [to_dbu $::env(VENC_FILL_MACRO_HALO)]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  foreach name $::env(VENC_FILL_MACRO_LAYERS) {
    keep_out [$tech findLayer $name] [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
      [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}] macro
  }
}

# Clock nets
# The clock network is traced from the clock ports and from every net marked
# clock, through buffers, inverters and the clock pins of gates, because the
# metal-only change left its new clock nets marked as signal. The fill keeps
# the clock spacing on the wire's own layer and leaves the layers just above
# and below free over the wire grown by the cover halo.
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}
foreach name $::env(VENC_FILL_CLOCK_PORTS) {
  lappend pending [[$block findBTerm $name] getNet]
}
set clock_nets [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
set unmarked [llength [lmap net [dict values $clock_nets] {expr {[$net getSigType] eq "CLOCK" ? [continue] : $net}}]]

set fill_layers {}
foreach name $::env(VENC_FILL_LAYERS) {
  lappend fill_layers [[$tech findLayer $name] getRoutingLevel]
}
set clock_grow [expr {[to_dbu $::env(VENC_FILL_CLOCK_SPACE)] - [to_dbu $::env(VENC_FILL_SIGNAL_SPACE)]}]
set cover_halo [to_dbu $::env(VENC_FILL_CLOCK_COVER)]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name net} $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    if {$level in $fill_layers} {
      keep_out $layer [expr {$x1 - $clock_grow}] [expr {$y1 - $clock_grow}] \
        [expr {$x2 + $clock_grow}] [expr {$y2 + $clock_grow}] clock
    }
    foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
      if {$neighbour in $fill_layers} {
        keep_out [$tech findRoutingLayer $neighbour] [expr {$x1 - $cover_halo}] [expr {$y1 - $cover_halo}] \
          [expr {$x2 + $cover_halo}] [expr {$y2 + $cover_halo}] clock_cover
      }
    }
  }
}
set clock_count [dict size $clock_nets]
report_line "keep-outs: [dict get $keepout_boxes pin] pin openings, $macros SRAMs ([dict get $keepout_boxes macro] boxes),\
 $clock_count clock nets, $unmarked of them marked signal ([dict get $keepout_boxes clock] boxes on their layers, [dict get $keepout_boxes clock_cover] above and below)"

# FILL
density_fill -rules $::env(VENC_FILL_RULES) -area [list 0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
odb::dbNet_destroy $keepout

# AFTER
set area [dict create]
set count [dict create]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set name [[$fill getTechLayer] getName]
  if {$name ni $::env(VENC_FILL_LAYERS)} {
    error "fill: a fill shape on $name, which is not filled"
  }
  dict incr count $name
  dict incr area $name [expr {[$rect dx] * [$rect dy]}]
}
set die_area [expr {double($width) * $height}]
foreach name $::env(VENC_FILL_LAYERS) {
  if {![dict exists $count $name]} {
    error "fill: no fill on $name"
  }
  report_line [format "%s: %d shapes, %.0f um2, %.2f%% of the die" $name [dict get $count $name] \
    [expr {[dict get $area $name] / double($dbu * $dbu)}] [expr {100.0 * [dict get $area $name] / $die_area}]]
}
if {[llength [$block getNets]] != $nets_before || [llength [$block getInsts]] != $cells_before} {
  error "fill: nets or cells changed"
}
report_line "nets: $nets_before, cells: $cells_before, unchanged"

close $report_file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(VENC_FILL_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
