set check_name power
source [file join [file dirname [info script]] design.tcl]

# TYPICAL CORNER WITH PARASITICS
read_design $::env(VENC_DESIGN) $::env(VENC_LIBS) {}
read_sdc $::env(VENC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(VENC_SPEF) $::env(VENC_REPORT_DIR)/parasitics.txt

# POWER OF EACH RUN
# Every pin must take its activity from the run, since a pin left out would
# keep the activity of the run before or the default one.
proc read_report {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set report_dir $::env(VENC_REPORT_DIR)
set cell_power [dict create]
foreach {run path} $::env(VENC_RUNS) {
  if {![file exists $path]} {
    puts "FAIL power: activity of the $run run is missing ($path)"
    exit 1
  }
  read_saif -scope $::env(VENC_SCOPE) $path
  report_activity_annotation -report_unannotated > $report_dir/$run.annotation
  set text [read_report $report_dir/$run.annotation]
  if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || $annotated == 0} {
    puts "FAIL power: no pin took its activity from the $run run"
    exit 1
  }

  # Antenna diodes are in the layout but not in the netlist that was
  # simulated. They have no output and their load is on the net anyway.
  set missing {}
  set diodes 0
  set listed 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "Unannotated pins:"} {
      set listed 1
      continue
    }
    if {!$listed || $name eq ""} {
      continue
    }
    set instance [get_property [get_pins $name] instance]
    if {[llength [get_pins -of_objects $instance -filter "direction == output"]] == 0} {
      incr diodes
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "FAIL power: [llength $missing] pins have no activity from the $run run, first [lrange $missing 0 2]"
    exit 1
  }

  report_power -digits 6 > $report_dir/$run.power
  set groups [dict create]
  foreach line [split [read_report $report_dir/$run.power] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group total $total
    }
  }
  if {[dict size $groups] != 4} {
    puts "FAIL power: the power report of the $run run has [dict size $groups] of its 4 groups"
    exit 1
  }
  set standard_cells 0.0
  foreach group {Sequential Combinational Clock} {
    set standard_cells [expr {$standard_cells + [dict get $groups $group total]}]
  }
  dict set cell_power $run $standard_cells

  # POWER OF EACH CELL
  # A second pass with every data pin of every flop held still leaves the
  # flops' clock-pin power, which the breakdown splits from the rest.
  report_power -instances [get_cells *] -digits 9 -format json > $report_dir/$run.instances.json
  set flops [all_registers -edge_triggered -cells]
  set still [get_pins -of_objects $flops -filter "is_register_clock == 0"]
  set_power_activity -pins $still -activity 0 -duty 0
  report_power -instances $flops -digits 9 -format json > $report_dir/$run.clock_pins.json
  unset_power_activity -pins $still

  puts [format "  %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %d pins from the run, %d diode pins without" $run \
    [expr {1e3 * $standard_cells}] [expr {1e3 * [dict get $groups Sequential total]}] \
    [expr {1e3 * [dict get $groups Combinational total]}] [expr {1e3 * [dict get $groups Clock total]}] \
    [expr {1e3 * [dict get $groups Macro total]}] $annotated $diodes]
}

# SHARES OF FULL LOAD
foreach run {workload paced idle} {
  if {![dict exists $cell_power $run]} {
    puts "FAIL power: no $run run"
    exit 1
  }
}
set full [dict get $cell_power workload]
set failures 0
set figures {}
foreach {run limit} [list idle $::env(VENC_IDLE_LIMIT) paced $::env(VENC_PACED_LIMIT)] {
  set share [expr {100.0 * [dict get $cell_power $run] / $full}]
  if {$share > $limit} {
    incr failures
  }
  lappend figures [format "%s %.1f%% of full load (at most %s%%)" $run $share $limit]
}
puts [format "%s power: %s, full load %.3f mW" [expr {$failures ? "FAIL" : "PASS"}] [join $figures ", "] [expr {1e3 * $full}]]
if {$failures} {
  exit 1
}
