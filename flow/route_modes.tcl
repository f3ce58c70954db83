# Both modes at both corners for the routed repair and its report, read after the database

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

# Read extracted parasitics and both modes' constraints
proc read_routed_timing {spef} {
  foreach scene {slow fast slow_shift fast_shift} {
    read_spef -corner $scene $spef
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
}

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
proc report_routed_timing {title file} {
  report_stage $title $file
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  foreach scene {fast fast_shift slow_shift} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
  }
}
