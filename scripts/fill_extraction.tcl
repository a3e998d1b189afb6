# One extraction of a layout, with its fill as the database holds it or with
# every fill shape tied to VSS, which bounds the capacitance of floating fill
# from above.
if {[info exists ::env(VENC_ODB)]} {
  read_db $::env(VENC_ODB)
} else {
  foreach lef $::env(VENC_LEFS) {
    read_lef $lef
  }
  read_def $::env(VENC_DEF)
}
set block [ord::get_db_block]
set fills [$block getFills]
puts "fill extraction: [llength $fills] fill shapes in the layout"

# GROUNDED FILL
if {$::env(VENC_GROUND_FILL)} {
  set ground [$block findNet VSS]
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
    odb::dbFill_destroy $fill
  }
  puts "fill extraction: [llength $fills] fill shapes tied to VSS"
}

# CHIP TOPMETAL2
# A grounded TopMetal2 sheet over the die stands for the chip's straps and
# fill above the block.
if {[info exists ::env(VENC_TOP_SHEET)] && $::env(VENC_TOP_SHEET)} {
  set die [$block getDieArea]
  set sheet [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $sheet [[ord::get_db_tech] findLayer TopMetal2] [$die xMin] [$die yMin] [$die xMax] [$die yMax] NONE
  puts "fill extraction: a grounded TopMetal2 sheet over the die"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VENC_RULES)
write_spef $::env(VENC_SPEF)
