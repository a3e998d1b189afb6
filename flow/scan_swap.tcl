# SCAN FLOPS
# Every flop is replaced by its scan twin under the same name. Scan data is
# left open until the chains are stitched after global placement, and every
# scan enable goes to scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins [dict create {*}$::env(VENC_SCAN_MAP)]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops replaced by scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Every gate
# must open in shift, so each one is moved to scan_en.
set moved 0
set spare_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    lappend spare_ties $tie_net
  }
}
foreach tie_net [lsort -unique $spare_ties] {
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}
puts "Scan: $moved clock gate test enables moved to scan_en"
