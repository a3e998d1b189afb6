# Clock arrival and worst hold and setup slack into every register and gate
# on the APB root gate's tree, one layout, corner and mode a session
read_liberty $::env(VENC_CELL_LIB)
foreach library $::env(VENC_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(VENC_ODB)
read_sdc $::env(VENC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VENC_SPEF)

# SINKS OF THE TREE
set block [ord::get_db_block]
set sinks {}
set pending [list [$block findNet $::env(VENC_TREE_NET)]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^sg13g2_s?lgcp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pending $gated
        }
      }
    }
  }
}

set output [open $::env(VENC_OUTPUT) w]
puts $output "pin\tarrival\tslew\thold\tsetup"
foreach name [lsort $sinks] {
  set pin [get_pins $name]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set hold INF
  set setup INF
  foreach {kind delay} {hold min setup max} {
    foreach path [find_timing_paths -to [get_pins $cell/*] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set $kind [get_property $path slack]
    }
  }
  puts $output "$name\t[get_property $pin arrival_max_rise]\t[get_property $pin slew_max_rise]\t$hold\t$setup"
}
close $output
