# DESIGN
foreach lib [concat $::env(VENC_CELL_LIBS) $::env(VENC_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VENC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Every name in the constraints must match an object.
with_output_to_variable sdc_log {read_sdc $::env(VENC_SDC)}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-0(366|367|368|369|370|371|471)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints}
puts $setup_log
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# MACROS
# Each macro is fixed, lies inside the core on the manufacturing grid, and
# overlaps no other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $macro && $overlap_x > 0 && $overlap_y > 0} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
# Every supply pin of every cell and macro is on its net, and each net forms
# one grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 50] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Flow gate: [llength $failures] failures"
  exit 1
}
puts "Flow gate: pass"
