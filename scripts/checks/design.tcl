# A layout from its database or DEF, or a netlist alone, with its cell libraries.
proc read_design {path libraries lefs} {
  foreach library $libraries {
    read_liberty $library
  }
  if {![file exists $path]} {
    puts "FAIL $::check_name: $path is missing, the flow has not written it"
    exit 1
  }
  switch [file extension $path] {
    .odb {
      read_db $path
    }
    .def {
      foreach lef $lefs {
        read_lef $lef
      }
      read_def $path
    }
    .v {
      read_verilog $path
      link_design venc
    }
    default {
      puts "FAIL $::check_name: cannot read $path"
      exit 1
    }
  }
}

# Every driver must have its extracted parasitics, or delays and loads are guesses.
proc read_parasitics {path report} {
  if {![file exists $path]} {
    puts "FAIL $::check_name: $path is missing, the flow has not written it"
    exit 1
  }
  read_spef $path
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL $::check_name: cannot read the parasitics report $report"
    exit 1
  }

  # The outputs of spare cells are open, so they have no net to annotate,
  # and neither have drivers whose loads all went to a metal-only change.
  set listed [regexp -all -line -inline {^ \S+$} $text]
  set spares 0
  set unloaded 0
  foreach line $listed {
    set name [string trim $line]
    if {[regexp {^spare_\d{4}_\d{4}_\w+/\w+$} $name]} {
      incr spares
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 1 &&
        ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
      incr unloaded
    }
  }
  if {[llength $listed] != $unannotated + $partial} {
    puts "FAIL $::check_name: the parasitics report $report lists [llength $listed] drivers for $unannotated and $partial"
    exit 1
  }
  if {$unannotated + $partial - $spares - $unloaded > 0} {
    puts "FAIL $::check_name: [expr {$unannotated - $spares - $unloaded}] drivers without parasitics and $partial with some missing in $path"
    exit 1
  }
  if {$spares} {
    puts "  $spares open spare cell outputs without parasitics"
  }
  if {$unloaded} {
    puts "  $unloaded drivers without a load and without parasitics"
  }
}
