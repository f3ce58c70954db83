# TIMD timing repair after the clock tree

read_db $::env(RESULT_DIR)/8_cts.odb

# Load both modes at both corners
# OpenSTA drops its first mode when a second is named, and the estimator sizes its RC tables to the scenes that
# exist when the RC is set. So the modes are named first and every scene exists before setRC. The shift mode stays
# without constraints, and so untimed, until its hold repair below.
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
set_wire_rc -signal -resistance $::env(WIRE_RES_SIGNAL) -capacitance $::env(WIRE_CAP_SIGNAL)
set_wire_rc -clock -resistance $::env(WIRE_RES_CLOCK) -capacitance $::env(WIRE_CAP_CLOCK)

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

# Read the constraints again on the built tree
# Port budgets now count from the mean arrival at the registers, which only exists once the tree is built.
set ::clock_tree_built 1
read_mode_constraints slow func $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

puts "Before repair"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "hold WNS fast [worst_slack -min -corner fast]"
report_tns

# Buffer the enables of the split unit gates
# Case analysis makes the test controls constant, and repair_design skips constant nets, so both are freed for it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Repair setup at the slow corner
# Run route-1 left setup unrepaired after the tree and ended at -549 ps. Its worst paths were the line-store macro
# inputs, which carried hold-buffer chains because the macros were clocked after their drivers; macro_clocks.tcl now
# clocks them ahead. Each failing endpoint gets at most setup_passes passes, which bounds the stage's time.
set setup_passes 10
puts "Setup repair"
repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes $setup_passes -max_utilization 70
estimate_parasitics -placement
puts "After setup repair"
puts "setup WNS slow [worst_slack -max -corner slow]"
report_tns

# Repair hold at both corners
# The delay cells are freed for hold only. Scan enable is released so that the shift paths into SI get hold repair too.
# Hold repair may not cost setup here: on the wire RC fitted to global route, repair that was allowed to break setup
# added 2,977 delay cells and took setup from -204.3 to -442.4 ps (run cts-4). Hold that only a setup loss could
# mend is left to the global-route and routed repairs, on better parasitics.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]

# Repair hold in the shift mode
# rst_n has no hold check in the functional mode, so its path into the reset synchronizer is repaired here. Setup
# violations are not allowed, so that no hold buffer costs the functional mode setup.
puts "Before shift hold repair"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "setup TNS slow [total_negative_slack -max -corner slow]"

# The port-budget helper refuses a second input delay with a reference pin on one port, to stop OpenSTA from
# deleting the first. The shift mode keeps its delays apart from the functional ones, so its record starts empty.
set ::clock_arrival::referenced {}
read_mode_constraints slow_shift shift $::env(FLOW_DIR)/constraints/timd_shift.sdc

# With SE held at 1, OpenSTA drops the D checks of the scan flops and passes no clock through the clock gates, and
# sign-off times both. Released, the shift mode sees them as sign-off does (rst_n into u_reset_sync.stage1 included).
unset_case_analysis [get_ports scan_en]
use_mode slow func
estimate_parasitics -placement
puts "hold WNS fast_shift [worst_slack -min -corner fast_shift]"
puts "hold WNS slow_shift [worst_slack -min -corner slow_shift]"
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_utilization 70
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
puts "After shift hold repair"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "setup TNS slow [total_negative_slack -max -corner slow]"
puts "hold WNS fast_shift [worst_slack -min -corner fast_shift]"
puts "hold WNS slow_shift [worst_slack -min -corner slow_shift]"

# Legalize
source $::env(FLOW_DIR)/padding.tcl
set_flow_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
puts "After repair"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "hold WNS fast [worst_slack -min -corner fast]"
puts "hold WNS fast_shift [worst_slack -min -corner fast_shift]"
puts "hold WNS slow_shift [worst_slack -min -corner slow_shift]"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Connect the supply pins of the cells that the repairs added
# Without it, 5,098 repair and hold buffers of grt-7's database had their VDD and VSS pins on no net, and the sign-off
# power check could not count their current (run ir-so-1).
global_connect

write_db $::env(RESULT_DIR)/9_repair.odb
