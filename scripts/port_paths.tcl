# PORT PATHS
# For each pin plan group: the worst setup and hold slack through its ports,
# and the farthest port register from its pin, at one corner.
foreach lib $::env(VENC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VENC_LEFS) {
  read_lef $lef
}
read_def $::env(VENC_DEF)
set ::clock_tree_built 1
read_sdc $::env(VENC_SDC)
read_spef $::env(VENC_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]
}

# Worst path through one port, as {slack far_pin}
proc worst {port delay} {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set far [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
  return [list [get_property $path slack] $far]
}

# GROUPS
set groups {}
set in [open $::env(VENC_PIN_PLAN)]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] port group
  dict lappend groups $group $port
}
close $in

puts [format "%-12s %5s  %-9s %-34s %-9s %-34s %s" group ports setup "worst setup path" hold "worst hold path" "farthest register"]
dict for {group ports} $groups {
  set setup {}
  set hold {}
  set farthest 0.0
  set farthest_name ""
  set untimed {}
  foreach port $ports {
    set max [worst $port max]
    set min [worst $port min]
    if {![llength $max] || ![llength $min]} {
      lappend untimed $port
      continue
    }
    if {![llength $setup] || [lindex $max 0] < [lindex $setup 0]} {
      set setup [list [lindex $max 0] $port]
    }
    if {![llength $hold] || [lindex $min 0] < [lindex $hold 0]} {
      set hold [list [lindex $min 0] $port]
    }
    set far [lindex $max 1]
    set register NULL
    if {![catch {get_cells -of_objects $far} cell] && [llength $cell]} {
      set register [sta::sta_to_db_inst $cell]
    }
    if {$register ne "NULL"} {
      set length [distance [centre [[$block findBTerm $port] getBBox]] [centre [$register getBBox]]]
      if {$length > $farthest} {
        set farthest $length
        set farthest_name "$port [$register getName]"
      }
    }
  }
  set setup_text [expr {[llength $setup] ? [format "%+.3f" [lindex $setup 0]] : "none"}]
  set hold_text [expr {[llength $hold] ? [format "%+.3f" [lindex $hold 0]] : "none"}]
  puts [format "%-12s %5d  %-9s %-34s %-9s %-34s %.0f um %s%s" $group [llength $ports] $setup_text [lindex $setup 1] \
    $hold_text [lindex $hold 1] $farthest $farthest_name [expr {[llength $untimed] ? ", untimed: [join $untimed { }]" : ""}]]
}
