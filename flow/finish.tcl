# TIMD fill, extraction and hand-off views

read_db $::env(RESULT_DIR)/12_route_repair.odb
source $::env(FLOW_DIR)/load_corners.tcl

# Rename nets that carry the name of an instance
# A Verilog netlist cannot hold a wire and a cell of one name, and a SPEF reader takes NAME:N for a pin of the
# instance NAME. Route-2's gate-copy delay nets had their buffers' names.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# Cap the cut rows of the grid's M5-to-M8 stacks at what the M6 width rule allows
# The core stacks have ten cut rows (flow/pdn.tcl), whose M6 pads are 756 nm tall (VIA56) and 734 nm (the M6-M7
# via's lower pad), and the kit's rule M6.W.2 allows M6 at most 640 nm across its direction: sign-off's DRC on rr-7's
# GDS failed that rule 215 times, all on those pads (run signoff-3). Each such via definition loses rows until its M6
# shapes fit; the stacks keep their places, and the wires beside them only gain room.
set m6_limit [expr {round(0.640 * [$block getDbUnitsPerMicron])}]
set m6_pad 0
proc via_m6_height {via} {
  set height 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6"} {
      set height [expr {max($height, [$box yMax] - [$box yMin])}]
    }
  }
  return $height
}
foreach via [$block getVias] {
  set before [via_m6_height $via]
  if {$before <= $m6_limit} {
    continue
  }
  if {![$via hasParams]} {
    error "via [$via getName] has M6 $before dbu tall and no parameters to shrink it by"
  }
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  while {[via_m6_height $via] > $m6_limit} {
    if {$rows == 1} {
      error "via [$via getName] does not fit the M6 width rule with one cut row"
    }
    incr rows -1
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  puts "Via [$via getName]: M6 $before dbu tall, [via_m6_height $via] with $rows cut rows"
  set m6_pad [expr {max($m6_pad, [via_m6_height $via])}]
}
# The grid also draws an M6 pad of the stack's first height under each such via (a special wire shape, 54 x 756 nm
# in the GDS at each of the 215 markers, run m6-2). Each M6 shape of the supply nets that is taller than the rule and
# narrower than it is cut to the capped vias' tallest M6, about its centre.
set pads 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height <= $m6_limit || [$box xMax] - [$box xMin] > $m6_limit} {
        continue
      }
      if {$m6_pad == 0} {
        error "an M6 pad of $net_name is $height dbu tall, and no via was capped"
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set y0 [expr {$centre - $m6_pad / 2}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] [expr {$y0 + $m6_pad}] \
        [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr pads
    }
  }
}
puts "Cut $pads M6 pads of the supply nets to $m6_pad dbu"

# Fill the empty sites
# Each flavor's cells need fill of the same flavor beside them, so both are listed.
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and views
# Extraction drops the router's patch wires from the database, so everything is written ahead of it. The database
# takes its final name only once the stage has ended, because make takes it as the stage's result.
write_db $::env(FINAL_DIR)/timd.odb.part
write_def $::env(FINAL_DIR)/timd.def
write_verilog $::env(FINAL_DIR)/timd.v
write_abstract_lef $::env(FINAL_DIR)/timd.lef

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_DIR)/timd.spef

# Time the routed design
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FINAL_DIR)/timd.spef
read_spef -corner fast $::env(FINAL_DIR)/timd.spef
set report [open $::env(REPORT_DIR)/final_timing.txt w]
puts $report "Routed timing, functional mode, extracted parasitics"
puts $report [format "setup WNS slow %.1f ps" [worst_slack -max -corner slow]]
puts $report [format "setup TNS slow %.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "hold WNS fast %.1f ps" [worst_slack -min -corner fast]]
puts $report [format "hold WNS slow %.1f ps" [worst_slack -min -corner slow]]
close $report
puts [read [open $::env(REPORT_DIR)/final_timing.txt]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Mark the stage complete
file rename -force $::env(FINAL_DIR)/timd.odb.part $::env(FINAL_DIR)/timd.odb
