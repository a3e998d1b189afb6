# Port slacks of the routed block or of a wrapper around its timing view,
# written as one line a port.
set role $::env(VENC_CHECK_ROLE)

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

# Worst slack of the paths through a port, from their ends, because a port
# that reaches no register has no slack of its own.
proc slack {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks [lmap end [find_timing_paths $through $port -path_delay $side -group_path_count 1] {
    get_property $end slack
  }]
  if {![llength $slacks]} {
    return inf
  }
  return [format %.6f [tcl::mathfunc::min {*}$slacks]]
}

# DESIGN
foreach library $::env(VENC_CHECK_LIBS) {
  if {![file exists $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

if {$role eq "block"} {
  foreach lef $::env(VENC_CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(VENC_CHECK_DEF)
  read_spef $::env(VENC_CHECK_SPEF)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
} else {
  read_verilog $::env(VENC_CHECK_WRAPPER)
  link_design $::env(VENC_CHECK_TOP)

  # The wrapper times its ports against the clock edge at the wrapper's pins.
  # The block's reference arrival is added back by the comparison.
  proc at_mean_arrival {clock} {
    incr ::budget_calls
    return [list -clock $clock]
  }
}

# CONSTRAINTS
set ::budget_calls 0
read_sdc $::env(VENC_CHECK_SDC)
set_propagated_clock [all_clocks]
if {$role eq "view" && $::budget_calls == 0} {
  fail "the constraints set no port budget against the clock arrival"
}

# PORT SLACKS
set out [open $::env(VENC_CHECK_OUT) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $out [join [list port [get_full_name $port] $direction [slack $port $direction max] [slack $port $direction min]] \t]
}

# ARRIVALS AT THE REFERENCE PINS
if {$role eq "block"} {
  foreach name $::env(VENC_CHECK_REFERENCES) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "reference pin $name is not in the layout"
    }
    puts $out [join [list reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
}
close $out
puts "port slacks of the $role written to $::env(VENC_CHECK_OUT)"
