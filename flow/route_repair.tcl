# TIMD repair after detailed routing

# Settings
# Hold is repaired on extracted parasitics here, where the flow read route-2's worst hold 1.1 ps below sign-off.
set hold_margin 5
set hold_delay_cell HB2xp67_ASAP7_75t_L
set patch_rounds 4

read_db $::env(RESULT_DIR)/11_detail_route.odb

# Load both modes at both corners
# OpenSTA drops its first mode when a second is named, and the estimator sizes its RC tables to the scenes that
# exist when the RC is set. So the modes are named first and every scene exists before setRC.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_mode func
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set_mode shift
define_scene slow_shift -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene fast_shift -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
source $::env(PLATFORM_DIR)/setRC.tcl

# Make the mode of a scene the one that SDC commands apply to
# set_mode does not switch to a mode that exists already, and read_sdc -mode relies on it, so the scene is set.
proc use_mode {scene mode} {
  sta::set_cmd_scene [sta::find_scene $scene]
  if {[sta::cmd_mode_name] ne $mode} {
    error "scene $scene gives mode [sta::cmd_mode_name], not $mode"
  }
}

# Read an SDC into a mode, stopping on any name that matches nothing
proc read_mode_constraints {scene mode file} {
  use_mode $scene $mode
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^.*(STA-\d+).*$} $log line]} {
    error "$file: $line"
  }
  set_propagated_clock [all_clocks]
  puts "Read $file into mode $mode"
}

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
foreach scene {slow fast slow_shift fast_shift} {
  read_spef -corner $scene $input_spef
}
set ::clock_tree_built 1
read_mode_constraints slow func $::env(SDC_FILE)

# The port-budget helper refuses a second input delay with a reference pin on one port, to stop OpenSTA from
# deleting the first. The shift mode keeps its delays apart from the functional ones, so its record starts empty.
set ::clock_arrival::referenced {}
read_mode_constraints slow_shift shift $::env(FLOW_DIR)/constraints/timd_shift.sdc

# Release the scan enable in the shift mode
# With SE held at 1, OpenSTA drops the D checks of the scan flops and passes no clock through the clock gates, and
# sign-off times both. Released, the shift mode sees them as sign-off does (rst_n into u_reset_sync.stage1 included).
unset_case_analysis [get_ports scan_en]
use_mode slow func

# Report timing and design rules
# The shift mode is timed with scan_en released, so its setup figures are not sign-off's. The fanout check of this
# OpenSTA crashes with two modes loaded, so fanout is left to repair_design.
proc report_stage {title file} {
  set report [open $file w]
  puts $report $title
  puts $report "Shift mode timed with scan_en released"
  foreach scene {slow fast slow_shift fast_shift} {
    puts $report [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
  puts $report [format "max slew         %d violators" [sta::max_slew_violation_count]]
  puts $report [format "max capacitance  %d violators" [sta::max_capacitance_violation_count]]
  close $report
  puts [read [open $file]]
}
report_stage "Routed timing before repair, extracted parasitics" $::env(REPORT_DIR)/route_repair_before.txt
report_check_types -max_slew -max_capacitance -violators -max_count 20
foreach scene {fast fast_shift slow_shift} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_checks -path_delay min -scenes slow_shift -through [get_ports rst_n]

# Record the placement
# Cells that keep their master and place are locked for legalization, and only their nets keep their wires.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup on the extracted parasitics
# Global route leaves a few picoseconds either side of zero, which the detailed routes move by some tens.
# The shift mode holds scan_en at 1 here, as sign-off does: released, its setup paths read -5,148 ps at SS on route-6's
# database, and the first run of this stage spent 392 clones and 474 resizes on them. It is released again for hold.
use_mode slow_shift shift
set_case_analysis 1 [get_ports scan_en]
use_mode slow func
repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes $::env(GRT_SETUP_PASSES) -max_utilization 70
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

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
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

# Remove the wires of nets whose pins changed or moved, and of the cells beside them
set changed {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
set changed [dict merge $changed [neighbor_nets $changed_insts 1.0]]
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

# Reroute the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_route_repair.rpt
# The router reroutes only nets without wires in its first three iterations, when the design is routed already.
set retries [route_with_access_retries $::env(REPORT_DIR)/route_repair_drc.rpt $::env(ROUTE_REPAIR_END_ITERATION) 6]
puts "Detailed route ended after $retries DRT-1231 retries"
check_antennas -report_file $::env(REPORT_DIR)/route_repair_antenna.rpt

# Write the database ahead of extraction
# Extraction drops the router's patch wires from the database. The database takes its final name once the stage has
# ended, because make takes it as the stage's result.
write_db $::env(RESULT_DIR)/12_route_repair.odb.part

# Extract again and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set output_spef $::env(RESULT_DIR)/12_route_repair.spef
write_spef $output_spef
foreach scene {slow fast slow_shift fast_shift} {
  read_spef -corner $scene $output_spef
}
report_stage "Routed timing after repair, extracted parasitics" $::env(REPORT_DIR)/route_repair_after.txt
report_check_types -max_slew -max_capacitance -violators -max_count 20
foreach scene {fast fast_shift slow_shift} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
file delete $input_spef $output_spef

# Mark the stage complete
file rename -force $::env(RESULT_DIR)/12_route_repair.odb.part $::env(RESULT_DIR)/12_route_repair.odb
