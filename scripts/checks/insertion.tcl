set check_name insertion
source [file join [file dirname [info script]] design.tcl]

# SLOW CORNER WITH PARASITICS
read_design $::env(VENC_DESIGN) $::env(VENC_LIBS) {}
read_sdc $::env(VENC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(VENC_SPEF) $::env(VENC_REPORT_DIR)/parasitics.txt

# LATEST ARRIVAL AT A REGISTER CLOCK PIN
# Macro clock pins count as register clock pins. The constraints' late derate
# is part of the arrival, since the target holds with on-chip variation.
proc latest_arrival {clock} {
  set latest -1.0
  set where ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set where [get_full_name $pin]
    }
  }
  return [list $latest $where]
}

set limit $::env(VENC_INSERTION_LIMIT)
set results {}
foreach clock {clk apb_pclk} {
  set pins [llength [all_registers -clock $clock -clock_pins]]
  if {$pins == 0} {
    puts "FAIL insertion: no register clock pin on $clock"
    exit 1
  }
  lassign [latest_arrival $clock] latest where
  dict set results $clock $latest
  puts [format "  %s: %.3f ns at %s, %d register clock pins" $clock $latest $where $pins]
}

set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
foreach clock {clk apb_pclk} {
  lassign [latest_arrival $clock] latest where
  puts [format "  %s without the late derate: %.3f ns" $clock $latest]
}

set insertion [dict get $results clk]
set verdict [expr {$insertion <= $limit ? "PASS" : "FAIL"}]
puts [format "%s insertion: clk %.3f ns at the slow corner (at most %.1f ns), apb_pclk %.3f ns" \
  $verdict $insertion $limit [dict get $results apb_pclk]]
if {$verdict eq "FAIL"} {
  exit 1
}
