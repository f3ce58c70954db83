# Boxes for the marker map

read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(MARKER_BOXES) w]

proc microns {box} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# Write the die and core
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Write every instance
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind other
  }
  puts $out "$kind [$master getName] [microns [$inst getBBox]]"
}

# Write the grid vias between M2 and M5
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      # A via is the block's own or the technology's
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[string match VIA23* [$via getName]]} {
        puts $out "stack [$net getName] [microns $wire]"
      }
    }
  }
}
close $out
puts "Wrote $::env(MARKER_BOXES)"
