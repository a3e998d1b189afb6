# Hold and setup slack of every path into and out of the configuration
# copies on release 1.3's layout, one corner and mode a session
read_liberty $::env(VENC_CELL_LIB)
foreach library $::env(VENC_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(VENC_ODB)
read_sdc $::env(VENC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VENC_SPEF)

set output [open $::env(VENC_OUTPUT) w]
puts $output "register\tarrival\tdirection\tcheck\tother\tpin\tslack"
foreach cell [get_cells -hierarchical {*config_staged* *config_current*}] {
  set name [get_full_name $cell]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  foreach {check delay} {hold min setup max} {
    foreach path [find_timing_paths -to [get_pins $name/*] -path_delay $delay -group_path_count 40 \
                    -endpoint_path_count 40 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      puts $output "$name\t$arrival\tin\t$check\t[get_full_name [get_property $path startpoint]]\t[lindex [split $end /] end]\t[get_property $path slack]"
    }
    foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay $delay -group_path_count 40 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      puts $output "$name\t$arrival\tout\t$check\t$end\t-\t[get_property $path slack]"
    }
  }
}
close $output
