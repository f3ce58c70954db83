# TIMD floorplan and scan check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set opens 0

proc result {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

puts "Checking $::env(CHECK_ODB)"

# Collect the macros
set macros {}
set line_columns {}
set frontiers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {line_row\\?\[(\d+)\\?\]} $name -> row]} {
    dict lappend line_columns $row $inst
  } elseif {[regexp {frontier\\?\[(\d+)\\?\]} $name -> index]} {
    dict set frontiers $index $inst
  }
}
result "macro count" [expr {[llength $macros] == 20 && [dict size $line_columns] == 5 && [dict size $frontiers] == 4}] \
  "[llength $macros] macros, [dict size $line_columns] line-store columns, [dict size $frontiers] frontiers"

# Check utilization
# The placed design lacks the tree, repair and hold buffers, so its cells are grown by the
# floorplan's CELL_GROWTH before the sum is held to the final target band.
set core [$block getCoreArea]
set fixed 0.0
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed [expr {$fixed + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed [expr {100 * ($fixed + $cells) / $core_area}]
set growth $::env(CELL_GROWTH)
set projected [expr {100 * ($fixed + $growth * $cells) / $core_area}]
lassign $::env(UTILIZATION_RANGE) lowest highest
set detail [format "%.2f%% projected with growth %s (placed %.2f%%), target %s to %s%%" \
  $projected $growth $placed $lowest $highest]

# Take a miss above the band as open while signoff/pending lists it at this figure or higher
set listed ""
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[lindex $line 0] eq "utilization"} {
      set listed $line
    }
  }
  close $pending
}
if {$projected >= $lowest && $projected <= $highest} {
  result "utilization" 1 $detail
} elseif {$listed eq ""} {
  result "utilization" 0 "$detail, not in signoff/pending"
} elseif {![regexp {^utilization\s+([0-9.]+)% projected} $listed -> figure]} {
  result "utilization" 0 "$detail, the pending row does not begin with its projected figure"
} elseif {$projected > $highest && $projected <= $figure + 0.005} {
  puts [format "%-4s %-34s %s" "open" "utilization" "$detail, listed in signoff/pending at $figure%"]
  incr opens
} else {
  result "utilization" 0 "$detail, beyond the $figure% that signoff/pending lists"
}

# Check macro orientation, placement and overlap
set wrong {}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "[$inst getName] $orientation [$inst getPlacementStatus]"
  }
}
result "macro orientation" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lindex $wrong 0] : "all R0 or MY, fixed"}]

set facing {}
dict for {column members} $line_columns {
  foreach inst $members {
    set expected [expr {$column % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend facing "[$inst getName] is [$inst getOrient], expected $expected"
    }
  }
}
dict for {index inst} $frontiers {
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend facing "[$inst getName] is [$inst getOrient], expected $expected"
  }
}
result "macro pins face their channel" [expr {[llength $facing] == 0}] \
  [expr {[llength $facing] ? [lindex $facing 0] : "columns 0-1 and 2-3 and both frontier pairs face, column 4 faces east"}]

set outside {}
set clashes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend clashes [$inst getName]
    }
  }
}
result "macros inside core" [expr {[llength $outside] == 0}] "[llength $outside] outside"
result "macros apart" [expr {[llength $clashes] == 0}] "[llength $clashes] overlapping"

# Check halos
# A halo is the band around a macro in which no row may start.
set halo [expr {round(1.9 * $dbu)}]
set intruding {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps $keep [$row getBBox]]} {
      lappend intruding [$inst getName]
      break
    }
  }
}
result "macro halos" [expr {[llength $intruding] == 0}] \
  [expr {[llength $intruding] ? "rows within 2 um of [lindex $intruding 0]" : "no row within 2 um of any macro"}]

# Check the channel mouths for soft blockages
proc span {members} {
  set box [[lindex $members 0] getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  foreach inst $members {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [list $left $bottom $right $top]
}

proc blocked {left bottom right top} {
  set mouth [odb::Rect]
  $mouth init $left $bottom $right $top
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [overlaps $mouth [$blockage getBBox]]} {
      return 1
    }
  }
  return 0
}

set mouths 0
set open {}
set reach [expr {$dbu / 2}]
foreach {west east} {0 1 2 3} {
  lassign [span [dict get $line_columns $west]] -> bottom left top
  set right [lindex [span [dict get $line_columns $east]] 0]
  foreach edge [list $top $bottom] {
    if {$edge <= [$core yMin] || $edge >= [$core yMax]} {
      continue
    }
    incr mouths
    if {![blocked $left [expr {$edge - $reach}] $right [expr {$edge + $reach}]]} {
      lappend open "line-store channel $west-$east at [microns $edge] um"
    }
  }
}
foreach {west east} {0 1 2 3} {
  set left [[[dict get $frontiers $west] getBBox] xMax]
  set right [[[dict get $frontiers $east] getBBox] xMin]
  set top [[[dict get $frontiers $west] getBBox] yMax]
  incr mouths
  if {![blocked $left [expr {$top - $reach}] $right [expr {$top + $reach}]]} {
    lappend open "frontier channel $west-$east"
  }
}
result "channel mouth blockages" [expr {[llength $open] == 0 && $mouths == 6}] \
  [expr {[llength $open] ? "open: [join $open {, }]" : "$mouths mouths blocked"}]

# Check pin edges
set die [$block getDieArea]
set bank_top 0
dict for {column members} $line_columns {
  set bank_top [expr {max($bank_top, [lindex [span $members] 3])}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge ""
  if {[$box yMax] >= [$die yMax]} {
    set edge top
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    cu_* { set expected top; set placed 1 }
    rec_* { set expected bottom; set placed 1 }
    res_* { set expected right; set placed 1 }
    ahb_* - hclk { set expected left; set placed [expr {$y > $bank_top}] }
    scan_* { set expected top; set placed [expr {$x < [$core xMin] + 20 * $dbu}] }
    clk - rst_n { set expected top; set placed [expr {abs($x - $middle) < 2 * $dbu}] }
    default { set expected none; set placed 0 }
  }
  incr checked
  if {$edge ne $expected || !$placed} {
    lappend misplaced "$name on '$edge' at ([microns $x], [microns $y])"
  }
}
result "pin edges" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first $misplaced" : "$checked signal pins on their edges"}]

# Hold the pins to the pin order table
# A position may differ from the table by at most 0.010 um, a fifth of the M4 and M5 track pitch, so a pin moved by
# one track fails. Supply pins are the grid's M9 straps and are left to the grid checks.
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pins.csv"}]
set pin_tolerance 0.010
set listed {}
set table_faults {}
if {![file readable $pin_table]} {
  lappend table_faults "$pin_table cannot be read"
} else {
  set file [open $pin_table]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^(#|\s*$)}]
  close $file
  if {[lindex $lines 0] ne "pin,direction,edge,layer,x_um,y_um,order"} {
    lappend table_faults "$pin_table has no header line"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
      lappend table_faults "unreadable line '$line'"
      continue
    }
    lassign $fields name direction edge layer x y order
    dict lappend listed $name [list $edge $layer $x $y $order]
  }
}

set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      lappend placed [list [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}

# Rank the placed shapes along their edges
set ranked {}
foreach edge {north east south west inside} {
  set along [expr {$edge in {west east} ? 4 : 3}]
  set order 0
  foreach shape [lsort -real -index $along [lsearch -all -inline -index 1 -exact $placed $edge]] {
    lassign $shape name edge layer x y
    dict lappend ranked $name [list $edge $layer $x $y [incr order]]
  }
}

# Compare shape by shape
proc west_to_east {shapes} {
  return [lsort -real -index 2 [lsort -real -index 3 $shapes]]
}
set compared 0
dict for {name shapes} $ranked {
  if {![dict exists $listed $name]} {
    lappend table_faults "$name is not in the table"
    continue
  }
  set expected [west_to_east [dict get $listed $name]]
  set shapes [west_to_east $shapes]
  if {[llength $shapes] != [llength $expected]} {
    lappend table_faults "$name has [llength $shapes] shapes, the table [llength $expected]"
    continue
  }
  foreach shape $shapes row $expected {
    lassign $shape edge layer x y order
    lassign $row table_edge table_layer table_x table_y table_order
    incr compared
    if {$edge ne $table_edge || $layer ne $table_layer || $order != $table_order} {
      lappend table_faults "$name is $edge $layer number $order, the table says $table_edge $table_layer number $table_order"
    } elseif {abs($x - $table_x) > $pin_tolerance || abs($y - $table_y) > $pin_tolerance} {
      lappend table_faults [format "%s is at (%.3f, %.3f), the table says (%.3f, %.3f)" $name $x $y $table_x $table_y]
    }
  }
}
dict for {name rows} $listed {
  if {![dict exists $ranked $name]} {
    lappend table_faults "$name is missing from the database"
  }
}
result "pin order table" [expr {[llength $table_faults] == 0 && $compared > 0}] \
  [expr {[llength $table_faults] ? "[llength $table_faults] faults, first: [join [lrange $table_faults 0 2] {; }]" \
    : "$compared pin shapes match $pin_table within $pin_tolerance um"}]

# Check routing layers
regexp {M(\d+)-M(\d+)} $::env(SIGNAL_LAYERS) -> lowest highest
regexp {M(\d+)-M(\d+)} $::env(CLOCK_LAYERS) -> clock_lowest clock_highest
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result "signal layers" [expr {$highest <= 7 && $clock_highest <= 7 && [llength $high_pins] == 0}] \
  "signals M$lowest-M$highest, clocks M$clock_lowest-M$clock_highest, [llength $high_pins] signal pins above M7"

set supply {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  set pin_layers [lsort -unique $pin_layers]
  if {"M8" ni $layers || "M9" ni $layers || $pin_layers ne "M9"} {
    lappend supply "$name straps on {$layers}, pins on {$pin_layers}"
  }
}
result "supply layers" [expr {[llength $supply] == 0 && $::env(SUPPLY_LAYERS) eq "M8 M9"}] \
  [expr {[llength $supply] ? [lindex $supply 0] : "VDD and VSS meshed on M8 and M9, pins on M9"}]

# Follow a net through buffers and inverters to its loads
proc loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Check scan flops and test enables
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  }
}
result "scan flops" [expr {[llength $plain] == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, [llength $plain] without scan"

set enabled {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  lassign $load pin inst
  if {$pin eq "SE"} {
    lappend enabled [$inst getName]
  }
}
set enabled [lsort -unique $enabled]
set gates 0
set open_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[lsearch -sorted $enabled [$inst getName]] < 0} {
      lappend open_gates [$inst getName]
    }
  }
}
set missing 0
dict for {name seen} $flops {
  if {[lsearch -sorted $enabled $name] < 0} {
    incr missing
  }
}
result "scan enable" [expr {$missing == 0 && [llength $open_gates] == 0}] \
  "$missing scan flops and [llength $open_gates] of $gates clock gates not on scan_en"

# Trace every chain from scan_in to scan_out
set first_stages {}
foreach prefix [split [string trim [read [open $::env(SYNTH_DIR)/synchronizers.txt]]] "\n"] {
  lappend first_stages "$prefix.stage1"
}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set next NULL
    foreach load [loads $net] {
      lassign $load pin target
      if {$pin eq "port" && $target eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$pin eq "SI"} {
        set last [$target getName]
        dict incr flops $last
        set next [[$target findITerm QN] getNet]
      }
    }
    if {$ended || $next eq "NULL"} {
      break
    }
    incr length
    set net $next
  }
  incr stitched $length
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  foreach stage $first_stages {
    if {[string first $stage $last] == 0} {
      lappend chain_faults "chain $chain ends on $last"
    }
  }
}
set unstitched 0
dict for {name seen} $flops {
  if {$seen != 1} {
    incr unstitched
  }
}
result "scan chains" [expr {[llength $chain_faults] == 0 && $unstitched == 0}] \
  [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "9 chains through $stitched flops, $unstitched off chain"}]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
if {$opens} {
  puts "All floorplan and scan checks passed but $opens, which signoff/pending lists"
} else {
  puts "All floorplan and scan checks passed"
}
