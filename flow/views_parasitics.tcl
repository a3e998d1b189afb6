source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VENC_VIEW_DEF)
set corner $::env(CORNERS)
set stem $::env(VENC_VIEWS)/$::env(DESIGN_NAME)_$corner

# EXTRACTION
# The rules are nominal. The capacitance unit of the written file is scaled
# to the corner, as the sign-off parasitics are.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.nominal.spef

set scale $::env(VENC_VIEW_CAP_SCALE)
set nominal [open $stem.nominal.spef]
set scaled [open $stem.spef w]
set scaled_unit 0
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
    set line "*C_UNIT [expr {$unit * $scale}] $name"
    set scaled_unit 1
  }
  puts $scaled $line
  if {$scaled_unit && [string match "\*NAME_MAP*" $line]} {
    fcopy $nominal $scaled
  }
}
close $nominal
close $scaled
if {!$scaled_unit} {
  error "no capacitance unit in the header of $stem.nominal.spef"
}
file delete $stem.nominal.spef
