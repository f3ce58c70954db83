# TIMD repair after detailed routing

# Settings
# Hold is repaired on extracted parasitics here, where the flow read route-2's worst hold 1.1 ps below sign-off.
set hold_margin 5
set hold_delay_cell HB2xp67_ASAP7_75t_L
set patch_rounds 4

read_db $::env(RESULT_DIR)/11_detail_route.odb

source $::env(FLOW_DIR)/route_modes.tcl

set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Rename nets that carry the name of an instance
# A SPEF reader takes NAME:N for a pin of the instance NAME, so these nets would not read back.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# Extract the routed wires in a session of their own
# Extraction rewrites every wire without the router's patch shapes, and this database is written again below.
set input_odb $::env(RESULT_DIR)/12_route_repair_input.odb
set input_spef $::env(RESULT_DIR)/12_route_repair_input.spef
write_db $input_odb
puts "Extracting $input_odb"
exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash << "
  read_db $input_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $input_spef
  exit
" >@ stdout 2>@ stderr
file delete $input_odb

# Read the parasitics and constraints
read_routed_timing $input_spef

report_routed_timing "Routed timing before repair, extracted parasitics" $::env(REPORT_DIR)/route_repair_before.txt
report_checks -path_delay min -scenes slow_shift -through [get_ports rst_n]

# Record the placement
# Cells that keep their footprint and place are locked for legalization, and only their nets keep their wires. The
# platform's threshold-voltage variants of a cell differ only in their implant layers (its LEF files), so a cell
# that changes only its threshold voltage keeps its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation]]
  }
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Repair slew, capacitance and fanout
# repair_design skips constant nets, so the test controls are freed for it as in the repair stage. New nets have no
# parasitics until they are extracted again (EST-0027).
global_route -start_incremental
set_dont_use $::env(DONT_USE)

# Buffer far clock leaves (flow/clock_leaves.tcl)
source $::env(FLOW_DIR)/clock_leaves.tcl
buffer_clock_leaves 50.0 15.0 BUFx4_ASAP7_75t_L

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup on the extracted parasitics: buffer removal, threshold swaps, upsizes, pin swaps and rebuffering
# Global route leaves a few picoseconds either side of zero, which the detailed routes move by some tens. On route-6's
# database the setup repair reached +0.2 ps with 59 threshold swaps, 8 upsizes and 2 pin swaps (rr-2). On route-8's,
# threshold swaps alone reached -10.9 ps with 6 endpoints left (rr-5a), and with upsizes -9.9 ps with 5 (rr-6). Those
# endpoints are template-bank flops fed from u_read.place_bank through about 30 cells, among them a series of four
# buffers on the register's output and a wire of some 26 fF between two placement buffers (path-1), which only
# buffer removal and rebuffering reach. Gates are not cloned or split. The nets of every changed cell are routed
# again with the rest below.
# The shift mode holds scan_en at 1 here, as sign-off does: released, its setup paths read -5,148 ps at SS on route-6's
# database, and the first run of this stage spent 392 clones and 474 resizes on them. It is released again for hold.
use_mode slow_shift shift
set_case_analysis 1 [get_ports scan_en]
use_mode slow func
repair_timing -setup -sequence unbuffer,vt_swap,sizeup,swap,buffer -setup_margin 0 -skip_last_gasp -max_passes $::env(GRT_SETUP_PASSES) \
  -max_utilization 70
use_mode slow_shift shift
unset_case_analysis [get_ports scan_en]
use_mode slow func

# Repair hold in both modes at both corners
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -allow_setup_violations -hold_margin $hold_margin -max_buffer_percent 5

# Patch endpoints that hold repair leaves
# repair_timing can stop short of a few endpoints (RSZ-0064). Each gets a delay cell ahead of its pin, once a round.
set patches 0
for {set round 1} {$round <= $patch_rounds} {incr round} {
  set endpoints {}
  foreach scene {fast slow fast_shift slow_shift} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set pin [get_full_name $endpoint]
      if {[get_property $endpoint object_type] ne "pin"} {
        puts "Hold endpoint $pin is a port and gets no patch"
      } elseif {$pin ni $endpoints} {
        lappend endpoints $pin
      }
    }
  }
  puts "Round $round: [llength $endpoints] hold endpoints left"
  if {![llength $endpoints]} {
    break
  }
  foreach pin $endpoints {
    incr patches
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] \
      -buffer_name hold_patch_$patches -net_name hold_patch_net_$patches
  }
}
puts "Inserted $patches hold patch cells"
set_dont_use $::env(DONT_USE)

# Clear the cells from around the detailed route's last markers
# Route-5, route-6 and route-8 ended with their last markers at the template bank's south-east corner, and the
# routed repair's route (rr-5b) ended its seventh iteration with all 73 of its markers there. In route-8's database
# the 3.5 x 4.5 um round its 20 markers holds 50% cell area and 17.2 signal pins a square micron, against 45.7% and
# 12.5 in the 15 x 12 um round it (spot-3): a clump of OA22x2 muxes and three padded tree buffers beside the M2-M5
# via stacks of one core M5 strap pair, where 11 of the 20 markers are shorts against VDD or VSS. The markers of the
# report are merged into boxes, each grown by relief_margin, and the cells in them move out under a hard placement
# blockage that is removed after legalization; their nets are routed again like those of any moved cell.
proc marker_boxes {report margin max_markers} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set merged 1
    while {$merged} {
      set merged 0
      set rest {}
      foreach other $boxes {
        lassign $other a0 b0 a1 b1
        lassign $box x0 y0 x1 y1
        if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
          set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set merged 1
        } else {
          lappend rest $other
        }
      }
      set boxes $rest
    }
    lappend boxes $box
  }
  set count [regexp -all {violation type:} $text]
  set parsed [regexp -all {bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\)} $text]
  if {$parsed != $count} {
    error "$report: $count markers, but $parsed boxes read"
  }
  if {$count > $max_markers} {
    error "$report holds $count markers, more than $max_markers: the detailed route has not converged"
  }
  puts "$report: $count markers in [llength $boxes] boxes"
  return $boxes
}
set relief_margin 0.5
set relief_cells {}
set relief_blockages {}
set dbu [$block getDbUnitsPerMicron]
foreach box [marker_boxes $::env(REPORT_DIR)/route_drc.rpt $relief_margin 200] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  lappend relief_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  set cells 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$inst getPlacementStatus] eq "PLACED" && [$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0
        && [$bbox yMin] < $y1} {
      dict set relief_cells [$inst getName] 1
      incr cells
    }
  }
  puts [format "Relief box %.3f %.3f %.3f %.3f um: %d cells to move out" {*}$box $cells]
}

# Legalize the new, resized and cleared cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] && ![dict exists $relief_cells $name]
      && [lindex [dict get $placed $name] 0] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Locked [llength $locked] unchanged cells"
# With padding, the cells that it legalizes keep clear of the pins of locked cells, whose last access points they
# took when they abutted them (DRT-1231 in the first run of this stage).
source $::env(FLOW_DIR)/padding.tcl
set_flow_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach blockage $relief_blockages {
  odb::dbBlockage_destroy $blockage
}

# Remove the wires of nets whose pins changed or moved, and of the cells beside them
set changed {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [footprint [$inst getMaster]] [$inst getLocation]]} {
    continue
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set changed $name $net
    }
  }
}
source $::env(FLOW_DIR)/route_retry.tcl
set changed [dict merge $changed [attached_nets $changed] [neighbor_nets $changed_insts 1.0]]
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Rerouting [dict size $changed] changed nets, $destroyed of them had wires"

# Connect the supply pins of the cells that the repairs added
# Without it, 5,098 repair and hold buffers of grt-7's database had their VDD and VSS pins on no net, and the sign-off
# power check could not count their current (run ir-so-1).
global_connect

# Route the changed nets globally, and write the database for the detailed route
# The detailed route runs in sessions of its own (flow/route_attempt.tcl): a second detailed_route in one
# session starts from the first one's markers, and in rr-3 the route after a DRT-1231 stop began its first iteration
# at 2,737 markers and ended it at 6,106, with 802 M1 spacing markers that the next iteration left as they were.
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_route_repair.rpt
write_db $::env(RESULT_DIR)/12_route_repair_unrouted.odb
file delete $input_spef
