# Instance boxes for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then one line per instance
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[[$inst getMaster] getType] != "CORE"} {
    set kind other
  }
  puts $out "$kind [$inst getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
