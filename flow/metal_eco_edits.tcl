# Connectivity of the metal-only change: the configuration copies behind
# spare clock gates. Only pins change nets here; no cell is added, removed,
# moved or resized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set used_spares {}
set edit_lines {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc edit_line {text} {
  lappend ::edit_lines $text
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc touch {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

# Moves a pin to a net, and marks both nets for routing. The spares and
# their tie nets are dont_touch; the mark is lifted for the edit and put
# back at the end.
set untouchable {}

proc lift_mark {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouchable $object
  }
}

set lost_pins {}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  lift_mark [$iterm getInst]
  lift_mark $net
  if {$old ne "NULL"} {
    lift_mark $old
    touch $old
    if {[lsearch -exact $::lost_pins $old] < 0} {
      lappend ::lost_pins $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal ECO: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net and every net behind plain buffers from it: each carries its value.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL" && [lsearch -exact $copies $out] < 0} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# The start of a buffer chain that ends in a net
proc buffer_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The copy of a value with a pin nearest to a point, among those with room
# for one more load under the fanout limit
proc nearest_copy {copies point} {
  set best ""
  set best_distance Inf
  foreach net $copies {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= $::env(VENC_METAL_ECO_FANOUT)} continue
    foreach iterm [$net getITerms] {
      set distance [manhattan [pin_centre $iterm] $point]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal ECO: no copy of [[lindex $copies 0] getName] has room for another load"
  }
  return $best
}

# SPARES
# The nearest free spare of a kind, by the naming rule: the group centre in
# whole microns is part of the name.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{4})_(\d{4})_(\w+)_(\d+)$} [$inst getName] -> x y kind number]} {
    dict lappend spares sg13g2_$kind [list [scan $x %d] [scan $y %d] $number $inst]
  }
}

proc take_spare {master point} {
  set x [um [lindex $point 0]]
  set y [um [lindex $point 1]]
  set free {}
  foreach entry [dict get $::spares $master] {
    lassign $entry gx gy number inst
    if {[lsearch -exact $::used_spares $inst] < 0} {
      lappend free [list [expr {abs($gx - $x) + abs($gy - $y)}] $gx $gy $number $inst]
    }
  }
  if {![llength $free]} {
    error "metal ECO: no free spare $master is left"
  }

  # Nearest group first, then west, south and the lowest number
  foreach index {3 2 1} {
    set free [lsort -integer -index $index $free]
  }
  set best [lindex [lsort -real -index 0 $free] 0 4]
  lappend ::used_spares $best
  return $best
}

# REGISTERS
set copies {staged capture current commit}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb\.u_core\.config_(staged|current)\\\[(\d+)\\\]} [$inst getName] -> copy bit]} {
    dict set registers $copy $bit $inst
  }
}
foreach {copy enable} $copies {
  if {[dict size [dict get $registers $copy]] != 67} {
    error "metal ECO: [dict size [dict get $registers $copy]] registers of config_$copy, not 67"
  }
}

# LOAD ENABLES
# Each register's hold multiplexer is an AND-OR of (data, load) and (Q, hold)
# behind an inverter. For every data and Q the output must follow, so each
# net paired with Q carries the copy's hold enable, the complement of its
# load enable, whatever buffer tree it comes from.
foreach {copy enable} $copies {
  set hold_roots {}
  dict for {bit inst} [dict get $registers $copy] {
    set q [[$inst findITerm Q] getNet]
    set driver [[[$inst findITerm D] getNet] getITerms]
    set mux ""
    foreach iterm $driver {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_inv_1"} {
        set inverter [$iterm getInst]
        foreach other [[[$inverter findITerm A] getNet] getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_a22oi_1"} {
            set mux [$other getInst]
          }
        }
      }
    }
    if {$mux eq ""} continue
    foreach {first second} {A1 A2 B1 B2} {
      set a [[$mux findITerm $first] getNet]
      set b [[$mux findITerm $second] getNet]
      if {$a eq $q} {
        dict incr hold_roots [[buffer_root $b] getName]
      } elseif {$b eq $q} {
        dict incr hold_roots [[buffer_root $a] getName]
      }
    }
  }
  if {![dict size $hold_roots]} {
    error "metal ECO: no hold multiplexer of config_$copy was found"
  }
  set hold_nets {}
  dict for {name count} $hold_roots {
    lappend hold_nets {*}[buffered_copies [$block findNet $name]]
  }
  dict set hold_copies $copy $hold_nets
  edit_line "config_$copy: hold enable from [dict keys $hold_roots] ([dict values $hold_roots] multiplexers), [llength $hold_nets] nets"
}

# The registers' reset pins all carry the joint reset, and their scan
# enables the scan enable port, through buffer trees.
foreach {pin name} {RESET_B reset SCE scan_enable} {
  set roots {}
  foreach {copy enable} $copies {
    dict for {bit inst} [dict get $registers $copy] {
      dict incr roots [[buffer_root [[$inst findITerm $pin] getNet]] getName]
    }
  }
  set $name {}
  foreach root [dict keys $roots] {
    lappend $name {*}[buffered_copies [$block findNet $root]]
  }
  edit_line "$name: from [dict keys $roots], [llength [set $name]] nets"
}

# DATA
# The staged copy loads the APB registers, the current copy the staged one.
# A register that resets to 1 is a reset flop that holds its complement,
# so where the two ends differ in that, the data is taken behind an
# inverter that the design already has.
set fields {frame_stripes 7 near_base 2 scale_base 8 force_near 1 force_scale 1 rate_drain 20 rate_target 20 scale_step 8}
set apb_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb\.(\w+)(\\\[\d+\\\])?\$_DFF} [$inst getName] -> field index]} {
    dict set apb_registers "$field[string map {\\ {}} $index]" $inst
  }
}

proc holds_complement {inst} {
  if {![regexp {\$_DFFE?_P[PN]([01])} [$inst getName] -> value]} {
    error "metal ECO: no reset value in the name of [$inst getName]"
  }
  return $value
}

proc inverted_copies {nets} {
  set result {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} {
        lappend result {*}[buffered_copies [[output_iterm $inst] getNet]]
      }
    }
  }
  return $result
}

set bit 67
foreach {field width} $fields {
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    incr bit -1
    set name [expr {$width == 1 ? $field : "$field\[$index\]"}]
    if {![dict exists $apb_registers $name]} {
      error "metal ECO: no APB register $name for bit $bit of the configuration"
    }
    dict set sources staged $bit [dict get $apb_registers $name]
  }
}
dict for {bit inst} [dict get $registers staged] {
  dict set sources current $bit $inst
}

set inverted 0
foreach {copy enable} $copies {
  dict for {bit inst} [dict get $registers $copy] {
    set source [dict get $sources $copy $bit]
    set candidates [buffered_copies [[$source findITerm Q] getNet]]
    if {[holds_complement $inst] != [holds_complement $source]} {
      set candidates [inverted_copies $candidates]
      incr inverted
    }
    if {![llength $candidates]} {
      error "metal ECO: no net carries the data of [$inst getName] in its polarity"
    }
    set pin [$inst findITerm D]
    move_pin $pin [nearest_copy $candidates [pin_centre $pin]]
  }
}
edit_line "data: 134 register inputs moved from their hold multiplexers to the data, $inverted of them behind an inverter of the design"

# CLOCK BRANCHES
# The configuration registers hang on a subtree of the APB clock tree that
# drives nothing else. Its two lowest levels stay, among the registers, each
# buffer now serving one copy. Above them each copy gets a spare gate and two
# spare inverters in place of the subtree's upper levels, whose root input
# is tied so that they stand still.
set tap [$block findNet $::env(VENC_METAL_ECO_TAP)]
if {$tap eq "NULL"} {
  error "metal ECO: no tap net $::env(VENC_METAL_ECO_TAP)"
}
set subtree_roots {}
foreach name $::env(VENC_METAL_ECO_SUBTREES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no subtree root $name"
  }
  lappend subtree_roots $inst
}
set fanout $::env(VENC_METAL_ECO_FANOUT)
set first_kinds $::env(VENC_METAL_ECO_FIRST_KINDS)
set second_kinds $::env(VENC_METAL_ECO_SECOND_KINDS)

set register_copy {}
foreach {copy enable} $copies {
  dict for {bit inst} [dict get $registers $copy] {
    dict set register_copy $inst $copy
  }
}

# Leaves: every buffer that drives copy registers alone, in the subtree or
# beside it. Distribution buffers: those of the subtree that drive leaves
# alone. The rest of the subtree is retired below.
proc loads_of {inst} {
  set loads {}
  set net [[output_iterm $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [string match spare_* [$inst getName]]} continue
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} continue
  set clocks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $register_copy [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr clocks
    } else {
      incr others
    }
  }
  if {$clocks && !$others} {
    lappend leaves $inst
  }
}
set leaves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves]
set upper {}
set distributors {}
set pending $subtree_roots
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [loads_of $inst]
  set below [lmap load $loads {expr {[is_buffer $load] && [lsearch -exact $leaves $load] < 0 ? $load : [continue]}}]
  set at_leaves [lmap load $loads {expr {[lsearch -exact $leaves $load] >= 0 ? $load : [continue]}}]
  if {[llength $at_leaves] == [llength $loads]} {
    lappend distributors $inst
  } elseif {[llength $below] == [llength $loads]} {
    lappend upper $inst
    lappend pending {*}$below
  } else {
    error "metal ECO: [$inst getName] of the subtree drives cells other than buffers and leaves"
  }
}
if {[llength $leaves] * $fanout < 134} {
  error "metal ECO: [llength $leaves] leaves cannot take 134 registers"
}

# Each copy needs two distribution buffers for its leaves. A missing one is
# the nearest free spare buffer to the leaf that lies farthest from the
# subtree's own.
while {[llength $distributors] < 4} {
  set farthest [lindex [lsort -integer -decreasing -index 0 [lmap leaf $leaves {
    list [tcl::mathfunc::min {*}[lmap inst $distributors {manhattan [inst_centre $inst] [inst_centre $leaf]}]] $leaf}]] 0 1]
  set spare [take_spare $::env(VENC_METAL_ECO_DISTRIBUTION_KIND) [inst_centre $farthest]]
  lappend distributors $spare
  move_pin [output_iterm $spare] [new_net "metal_eco_distribution_[llength $distributors]"]
  edit_line "distribution: spare [$spare getName] added to the subtree's [expr {[llength $distributors] - 1}]"
}

# Capacitated assignment by nearest pairs: the closest free pair of a load
# and a driver of the same copy, or of one not yet given a copy, is joined
# first, within the fanout limit. Returns the driver of each load and the
# copy of each driver.
proc assign {loads drivers load_copy driver_copy} {
  set pairs {}
  foreach load $loads {
    foreach driver $drivers {
      lappend pairs [list [manhattan [inst_centre $load] [inst_centre $driver]] [$load getName] [$driver getName] $load $driver]
    }
  }
  set room {}
  foreach driver $drivers {
    dict set room $driver $::fanout
  }
  set waiting {staged 0 current 0}
  foreach load $loads {
    dict incr waiting [dict get $load_copy $load]
  }

  # A driver takes a copy only if the drivers left without one can still
  # take what the other copy's own drivers have no room for.
  proc shortfall {copy waiting room driver_copy} {
    set free 0
    dict for {driver space} $room {
      if {[dict exists $driver_copy $driver] && [dict get $driver_copy $driver] eq $copy} {
        incr free $space
      }
    }
    return [expr {[dict get $waiting $copy] - $free}]
  }

  set result {}
  foreach pair [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $pairs]]] {
    lassign $pair distance load_name driver_name load driver
    if {[dict exists $result $load] || [dict get $room $driver] == 0} continue
    set copy [dict get $load_copy $load]
    if {[dict exists $driver_copy $driver]} {
      if {[dict get $driver_copy $driver] ne $copy} continue
    } else {
      set other [expr {$copy eq "staged" ? "current" : "staged"}]
      set unset [llength [lmap item $drivers {expr {[dict exists $driver_copy $item] ? [continue] : $item}}]]
      if {[shortfall $other $waiting $room $driver_copy] > ($unset - 1) * $::fanout} continue
      dict set driver_copy $driver $copy
    }
    dict set result $load $driver
    dict incr room $driver -1
    dict incr waiting $copy -1
  }
  foreach load $loads {
    if {![dict exists $result $load]} {
      error "metal ECO: no driver of its copy has room for [$load getName]"
    }
  }
  return [list $result $driver_copy]
}

# Registers to leaves, then pairwise swaps within a copy and moves to a leaf
# with room, wherever they shorten the longer of the two wires
lassign [assign [dict keys $register_copy] $leaves $register_copy {}] register_leaf leaf_copy
set leaf_room {}
foreach leaf $leaves {
  dict set leaf_room $leaf $fanout
}
dict for {inst leaf} $register_leaf {
  dict incr leaf_room $leaf -1
}
set registers_sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $register_leaf]]
for {set round 0} {$round < 20} {incr round} {
  set changes 0
  foreach inst $registers_sorted {
    set leaf [dict get $register_leaf $inst]
    set here [manhattan [inst_centre $inst] [inst_centre $leaf]]
    foreach other_leaf $leaves {
      if {$other_leaf eq $leaf || [dict get $leaf_copy $other_leaf] ne [dict get $register_copy $inst]} continue
      set there [manhattan [inst_centre $inst] [inst_centre $other_leaf]]
      if {$there >= $here} continue
      if {[dict get $leaf_room $other_leaf] > 0} {
        dict set register_leaf $inst $other_leaf
        dict incr leaf_room $other_leaf -1
        dict incr leaf_room $leaf
        set leaf $other_leaf
        set here $there
        incr changes
        continue
      }
      foreach other $registers_sorted {
        if {[dict get $register_leaf $other] ne $other_leaf} continue
        set before [expr {max($here, [manhattan [inst_centre $other] [inst_centre $other_leaf]])}]
        set after [expr {max($there, [manhattan [inst_centre $other] [inst_centre $leaf]])}]
        if {$after < $before} {
          dict set register_leaf $inst $other_leaf
          dict set register_leaf $other $leaf
          set leaf $other_leaf
          set here $there
          incr changes
          break
        }
      }
    }
  }
  if {!$changes} break
}
set moved_clocks 0
set farthest 0
dict for {inst leaf} $register_leaf {
  set net [[output_iterm $leaf] getNet]
  if {[[$inst findITerm CLK] getNet] ne $net} {
    move_pin [$inst findITerm CLK] $net
    incr moved_clocks
  }
  set farthest [expr {max($farthest, [manhattan [inst_centre $inst] [inst_centre $leaf]])}]
}
foreach leaf $leaves {
  if {![dict exists $leaf_copy $leaf]} {
    error "metal ECO: leaf [$leaf getName] was left without registers"
  }
}
if {$farthest > $::env(VENC_METAL_ECO_LEAF_REACH) * $dbu} {
  error "metal ECO: a register lies [um $farthest] um from its leaf, more than $::env(VENC_METAL_ECO_LEAF_REACH)"
}
set staged_leaves [llength [lmap leaf $leaves {expr {[dict get $leaf_copy $leaf] eq "staged" ? $leaf : [continue]}}]]
edit_line "leaves: [llength $leaves], $staged_leaves for config_staged, $moved_clocks register clocks moved between leaves, the farthest register [format %.1f [um $farthest]] um from its leaf"

# Leaves to distribution buffers, two of them a copy: every split of the four
# is tried and the one with the least wire kept.
set best ""
foreach pair {{0 1} {0 2} {0 3} {1 2} {1 3} {2 3}} {
  set preset {}
  for {set index 0} {$index < 4} {incr index} {
    dict set preset [lindex $distributors $index] [expr {$index in $pair ? "staged" : "current"}]
  }
  if {[catch {assign $leaves $distributors $leaf_copy $preset} outcome]} continue
  set length 0
  dict for {leaf driver} [lindex $outcome 0] {
    incr length [manhattan [inst_centre $leaf] [inst_centre $driver]]
  }
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length {*}$outcome]
  }
}
if {$best eq ""} {
  error "metal ECO: no split of the distribution buffers takes every leaf"
}
lassign $best length leaf_distributor distributor_copy
set moved_leaves 0
dict for {leaf driver} $leaf_distributor {
  set net [[output_iterm $driver] getNet]
  if {[[$leaf findITerm A] getNet] ne $net} {
    move_pin [$leaf findITerm A] $net
    incr moved_leaves
  }
}
edit_line "distribution: [llength $distributors] buffers, $moved_leaves leaves moved between them, [format %.0f [um $length]] um from leaves to them"

proc nearest_kinds {kinds point} {
  set best ""
  foreach kind $kinds {
    set saved $::used_spares
    if {[catch {take_spare $kind $point} inst]} continue
    set ::used_spares $saved
    set distance [manhattan [inst_centre $inst] $point]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $kind $distance]
    }
  }
  if {$best eq ""} {
    error "metal ECO: no free spare of $kinds is left"
  }
  return [take_spare [lindex $best 0] $point]
}

set branch_lines {}
foreach {copy enable} $copies {
  set own [lmap inst $distributors {expr {[dict get $distributor_copy $inst] eq $copy ? $inst : [continue]}}]

  # Gate and two inverters, nearest the copy's distribution buffers
  set centre [centroid [lmap inst $own {inst_centre $inst}]]
  set gate [take_spare sg13g2_slgcp_1 $centre]
  set first [nearest_kinds $first_kinds [inst_centre $gate]]
  set second [nearest_kinds $second_kinds [inst_centre $gate]]
  set net [new_net "metal_eco_${copy}_gclk"]
  move_pin [$gate findITerm GCLK] $net
  move_pin [$first findITerm A] $net
  set net [new_net "metal_eco_${copy}_first"]
  move_pin [$first findITerm Y] $net
  move_pin [$second findITerm A] $net
  set net [new_net "metal_eco_${copy}_second"]
  move_pin [$second findITerm Y] $net
  foreach inst $own {
    move_pin [$inst findITerm A] $net
  }
  move_pin [$gate findITerm CLK] $tap
  move_pin [$gate findITerm SCE] [nearest_copy $scan_enable [inst_centre $gate]]

  # Enable: open while loading or in reset, as the clock gate wrapper is
  set nand [take_spare sg13g2_nand2_1 [inst_centre $gate]]
  move_pin [$nand findITerm A] [nearest_copy [dict get $hold_copies $copy] [inst_centre $nand]]
  move_pin [$nand findITerm B] [nearest_copy $reset [inst_centre $nand]]
  set net [new_net "metal_eco_${copy}_enable"]
  move_pin [$nand findITerm Y] $net
  move_pin [$gate findITerm GATE] $net
  lappend branch_lines "config_$copy: gate [$gate getName], inverters [$first getName] and [$second getName], distribution [lmap inst $own {$inst getName}], enable [$nand getName] from the hold enable and the reset"
}

# RETIRED LEVELS
# The input of each subtree root above the distribution buffers moves to a
# spare tie cell, so that the upper levels no longer switch. The tie is
# freed in the nearest group whose other ties can take its loads within the
# fanout limit.
set retired [lmap inst $subtree_roots {expr {[lsearch -exact $upper $inst] >= 0 ? $inst : [continue]}}]
set tie_fanout $::env(VENC_SPARE_TIE_FANOUT)
set groups {}
foreach entry [dict get $spares sg13g2_tielo] {
  lassign $entry gx gy number inst
  dict lappend groups [list $gx $gy] $inst
}
set centre [centroid [lmap inst $retired {inst_centre $inst}]]
set tie ""
foreach item [lsort -real -index 0 [lmap point [dict keys $groups] {
    list [expr {abs([lindex $point 0] - [um [lindex $centre 0]]) + abs([lindex $point 1] - [um [lindex $centre 1]])}] $point}]] {
  set ties {}
  set total 0
  foreach inst [dict get $groups [lindex $item 1]] {
    set loads [lmap iterm [[[output_iterm $inst] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lappend ties [list [llength $loads] [$inst getName] $inst $loads]
    incr total [llength $loads]
  }
  if {$total > $tie_fanout * ([llength $ties] - 1)} continue
  set ties [lsort -integer -index 0 [lsort -index 1 $ties]]
  lassign [lindex $ties 0] count name tie loads
  set others [lrange $ties 1 end]
  foreach load $loads {
    for {set index 0} {[lindex $others $index 0] >= $tie_fanout} {incr index} {}
    move_pin $load [[output_iterm [lindex $others $index 2]] getNet]
    lset others $index 0 [expr {[lindex $others $index 0] + 1}]
  }
  edit_line "retired: [$tie getName] freed, its $count loads moved to the other ties of its group"
  break
}
if {$tie eq ""} {
  error "metal ECO: no group can free a tie cell"
}
lappend used_spares $tie
set tie_net [new_net "metal_eco_retired"]
move_pin [output_iterm $tie] $tie_net
foreach inst $retired {
  move_pin [$inst findITerm A] $tie_net
}
lappend branch_lines "retired: [llength $upper] upper buffers below [lmap inst $retired {$inst getName}], on [$tie getName]"

foreach line $branch_lines {
  edit_line $line
}

foreach object [lsort -unique $untouchable] {
  $object setDoNotTouch 1
}
