# PORT BUFFERS
# Each port's buffer is moved beside its pin before repair, so that the wire
# between pin and buffer stays short. A long one would be lumped on the pin
# in the block's timing views, and its delay would count against the port
# budgets of chip integration. Legalization later moves them at most a few
# sites.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }
  set inst [lindex $buffers 0]
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers: $moved moved beside their pins"
