# TIMD floorplan

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_DIR)/timd.v
link_design timd
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Sum cell and macro areas
# Flops are counted at the size of the scan twin that replaces them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 3:2 outline
# Cells are grown by the repair, tree and hold buffers still to come, so the routed block lands near the target.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin 2.16
set row_height 0.27
set site_width 0.054
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_distance 25.0
set core_height 0.0
set core_width 0.0
foreach pass {1 2} {
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2) * $tap_area}]
  set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $taps + $macro_area) / $utilization}]
  set die_height [expr {(5 * $margin + sqrt(pow(5 * $margin, 2) - 6 * (4 * $margin * $margin - $core_area))) / 3}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {1.5 * $die_height - 2 * $margin}]
}

# Keep room for the line-store bank and a strip above and below it
set line_master [$db findMaster fakeram_256x64]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]
set strip 12.0
set least_height [expr {3 * $line_height + 2 * $strip}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
# Keep the outline fixed at RTL freeze
if {$::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Find the macros
set line_rams {}
set frontier_rams {}
set mode_rams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {line_row\\?\[(\d+)\\?\]\.line_word\\?\[(\d+)\\?\]} $name -> row word]} {
        error "Line-store macro $name is not named by row and word"
      }
      lappend line_rams [list $row $word $name]
    }
    fakeregfile_64x64 {
      if {![regexp {frontier\\?\[(\d+)\\?\]} $name -> index]} {
        error "Frontier macro $name is not numbered"
      }
      lappend frontier_rams [list $index $name]
    }
    fakeram7_256x32 {
      lappend mode_rams $name
    }
  }
}
if {[llength $line_rams] != 15 || [llength $frontier_rams] != 4 || [llength $mode_rams] != 1} {
  error "Expected 15 line-store, 4 frontier and 1 mode macro, found [llength $line_rams], [llength $frontier_rams] and [llength $mode_rams]"
}

# Size the pin channels
# A channel holds the hold buffers of two facing macros, about five per input at half density, and their pin escapes.
set channel 12.0

# Place the line-store bank
# Row r of the line store is column r, and word m sits m macros up. Even columns are mirrored so that columns 0 and 1, and 2 and 3, face each other, and column 4 faces east.
# The words of a column stand one row apart. The macro's rd_out[0] pin lies 0.048 um above its bottom edge on M4, and
# its M4 obstruction reaches its top edge, so stacked without a gap every seam held one M4 spacing marker that no
# route could clear (10 of route-6's 59).
set seam_gap $row_height
set bank_bottom [expr {$core_bottom + ($core_height - 3 * $line_height - 2 * $seam_gap) / 2}]
foreach entry $line_rams {
  lassign $entry row word name
  set x [expr {$core_left + $row * $line_width + (($row + 1) / 2) * $channel}]
  set y [expr {$bank_bottom + $word * ($line_height + $seam_gap)}]
  set orientation [expr {$row % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set bank_right 0.0
set bank_top 0.0
foreach entry $line_rams {
  set box [[$block findInst [lindex $entry 2]] getBBox]
  set bank_right [expr {max($bank_right, [microns [$box xMax]])}]
  set bank_top [expr {max($bank_top, [microns [$box yMax]])}]
}

# Place the frontier macros
# They stand on the south edge east of the bank, in two facing pairs. The strip under the bank, which holds the write
# packing logic, leaves on the lower layers only through the gap between column 4's lower corner and frontier 0.
# At one channel (12 um) that gap held 16% of the initial iteration's markers on 3% of the core in route-init-1, with
# 30% of the shorts, so the row stands three channels (36 um) clear of column 4. The rec_ pins move east with it.
set frontier_master [$db findMaster fakeregfile_64x64]
set frontier_width [microns [$frontier_master getWidth]]
set frontier_height [microns [$frontier_master getHeight]]
set frontier_gap [expr {3 * $channel}]
set frontier_left [expr {$bank_right + $frontier_gap}]
foreach entry $frontier_rams {
  lassign $entry index name
  set x [expr {$frontier_left + $index * $frontier_width + (($index + 1) / 2) * $channel}]
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
}
set frontier_right [expr {$frontier_left + 4 * $frontier_width + 2 * $channel}]
set frontier_top [expr {$core_bottom + $frontier_height}]

# Place the mode macro
# It hangs from the north edge just east of the middle, under the cu_ pins, facing east.
set middle [expr {$die_width / 2}]
set mode_master [$db findMaster fakeram7_256x32]
set mode_left [expr {$middle + 4.0}]
set mode_bottom [expr {$core_top - [microns [$mode_master getHeight]]}]
set mode_bottom [expr {$core_bottom + floor(($mode_bottom - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [lindex $mode_rams 0] -location [list $mode_left $mode_bottom] -orientation MY

# Block logic from the channel mouths
# The placer otherwise packs the channel ends, and the routes that leave the channels then overflow there.
set mouth 6.0
foreach row {0 2} {
  set left [expr {$core_left + ($row + 1) * $line_width + ($row / 2) * $channel}]
  set right [expr {$left + $channel}]
  create_blockage -soft -region [list $left [expr {$bank_top - $mouth}] $right [expr {$bank_top + $mouth}]]
  create_blockage -soft -region [list $left [expr {$bank_bottom - $mouth}] $right [expr {$bank_bottom + $mouth}]]
}
foreach index {0 2} {
  set left [expr {$frontier_left + ($index + 1) * $frontier_width + ($index / 2) * $channel}]
  set right [expr {$left + $channel}]
  create_blockage -soft -region [list $left [expr {$frontier_top - $mouth}] $right [expr {$frontier_top + $mouth}]]
}

# Insert taps and cut the halos out of the rows
# The halos exist only as missing rows. Instance halos made global placement diverge once, on a sparse early netlist.
set halo 2.0
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins from the pin order table
# The table holds the pins as first placed by edge groups (clk and rst_n mid north, scan_ and cu_ north,
# ahb_ and hclk west above the bank, rec_ south by the frontiers, res_ mid east). Placing from it keeps
# every pin where the integrator expects it whatever the netlist. Pins are 0.024 x 0.084 um, the
# long side across the edge.
set table [open $::env(PIN_TABLE)]
set listed [dict create]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] name direction edge layer x y order
  if {[$block findBTerm $name] eq "NULL"} {
    error "Pin $name of $::env(PIN_TABLE) is not a port"
  }
  set size [expr {$edge in {north south} ? {0.024 0.084} : {0.084 0.024}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  dict set listed $name 1
}
close $table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "Port [$bterm getName] has no row in $::env(PIN_TABLE)"
  }
}

# Report the floorplan
set used [expr {$cell_area + $macro_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set used [expr {$used + $tap_area}]
  }
}
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "%-34s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-34s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-34s %10.0f um2" "cells, scan flops counted" $cell_area]
puts $report [format "%-34s %10.0f um2" "macros" $macro_area]
puts $report [format "%-34s %10.1f %%" "utilization before growth" [expr {100 * $used / ($core_width * $core_height)}]]
puts $report [format "%-34s %10.2f um" "bank right edge" $bank_right]
puts $report [format "%-34s %10.2f to %.2f um" "bank bottom and top" $bank_bottom $bank_top]
close $report
puts [read [open $::env(REPORT_DIR)/floorplan.txt]]

write_db $::env(RESULT_DIR)/2_floorplan.odb
