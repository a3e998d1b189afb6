foreach lef $::env(VENC_LEFS) {
  read_lef $lef
}
read_def $::env(VENC_VIEW_DEF)

# DEVICES OF EACH CELL
# A subcircuit holds devices when one of its lines is a device, or an
# instance of a subcircuit that holds devices, as in the SRAMs.
set netlists $::env(VENC_CELL_NETLISTS)
set devices [dict create]
set children [dict create]
foreach netlist $netlists {
  set handle [open $netlist]
  set text [string map {"\n+" " "} [read $handle]]
  close $handle
  set cell ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set first [string toupper [lindex $words 0]]
    if {$first eq ".SUBCKT"} {
      set cell [lindex $words 1]
      dict set devices $cell 0
      dict set children $cell {}
    } elseif {$first eq ".ENDS"} {
      set cell ""
    } elseif {$cell eq ""} {
      continue
    } elseif {[string match X* $first]} {
      set words [lsearch -all -inline -not -regexp $words {=|^/$}]
      dict lappend children $cell [lindex $words end]
    } elseif {[regexp {^[MDQRCLJ]} $first]} {
      dict incr devices $cell
    }
  }
}

set changed 1
while {$changed} {
  set changed 0
  dict for {cell count} $devices {
    if {$count > 0} {
      continue
    }
    foreach child [dict get $children $cell] {
      if {[dict exists $devices $child] && [dict get $devices $child] > 0} {
        dict set devices $cell 1
        set changed 1
        break
      }
    }
  }
}

# CELLS LEFT OUT
# write_cdl leaves out every CORE SPACER cell unless told to include
# fillers, and the decaps are spacers too. The cells without devices are
# removed here instead, and the rest are written with the fillers option.
set block [ord::get_db_block]
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $devices $master]} {
    error "views: cell $master of [$inst getName] is in no cell netlist"
  }
  if {[dict get $devices $master] == 0} {
    dict incr left_out $master
    odb::dbInst_destroy $inst
  }
}
dict for {master count} $left_out {
  puts "views: $count $master left out, without devices"
}
puts "views: [llength [$block getInsts]] cells with devices"

write_cdl -include_fillers -masters $netlists $::env(VENC_VIEW_CDL)
