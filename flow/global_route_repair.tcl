# TIMD repair on global-route parasitics
# Starts from the global-routed database, whose guides the incremental route takes up again.

read_db $::env(RESULT_DIR)/10_global_route_unrepaired.odb
# Both modes at both corners, as in the routed repair: the shift mode's hold at the scan enable pins was left to the
# routed repair before, whose 86 hold buffers on route-6 cost a detailed route over the whole core (rr-3, rr-4).
source $::env(FLOW_DIR)/route_modes.tcl
set ::clock_tree_built 1
read_mode_constraints slow func $::env(SDC_FILE)
set ::clock_arrival::referenced {}
read_mode_constraints slow_shift shift $::env(FLOW_DIR)/constraints/timd_shift.sdc
use_mode slow func
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/route_layers.tcl
estimate_parasitics -global_routing
puts "At global route"
puts "setup WNS slow [worst_slack -max -corner slow]"

# Repair slew and capacitance in an incremental route
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup at the slow corner
# Each failing endpoint gets at most GRT_SETUP_PASSES passes, which bounds the stage's time as in the repair stage.
# Buffer removal is left out: flow18 stopped in this pass on GRT-0228 (an edge usage of 65,535, an unsigned
# underflow of the incremental route's demand), and removing a buffer merges two nets' routes, the step whose demand
# bookkeeping the incremental router has got wrong before. The repairs before and after this pass still remove buffers.
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal -max_passes $::env(GRT_SETUP_PASSES) -max_utilization 70
puts "After setup repair at global route"
puts "setup WNS slow [worst_slack -max -corner slow]"
report_tns

# Repair hold in both modes at both corners and legalize
# Hold repair may not take setup slack in the functional mode, as after the tree. Its margin is 10 ps: route-6's
# extracted wires read -1.9 ps at FF after a repair here at 5 ps (rr-1).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]
# The shift mode with scan enable released, as sign-off times its hold. Its setup paths through the scan enable read
# -5 ns only while it is released (rr-1), so setup may give way here; the functional mode's hold is met already, and
# these buffers sit on scan enable and scan input nets, which the functional mode holds constant or does not use.
use_mode slow_shift shift
unset_case_analysis [get_ports scan_en]
use_mode slow func
puts "Before shift hold repair"
puts "hold WNS fast_shift [worst_slack -min -corner fast_shift]"
puts "hold WNS slow_shift [worst_slack -min -corner slow_shift]"
repair_timing -hold -allow_setup_violations -hold_margin 10 -max_buffer_percent 5 -max_utilization 70
puts "After shift hold repair"
puts "hold WNS fast_shift [worst_slack -min -corner fast_shift]"
puts "hold WNS slow_shift [worst_slack -min -corner slow_shift]"
use_mode slow_shift shift
set_case_analysis 1 [get_ports scan_en]
use_mode slow func
set_dont_use $::env(DONT_USE)
source $::env(FLOW_DIR)/padding.tcl
set_flow_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_incremental.rpt

# No second setup pass after legalization
# A pass here, on the routes of the legalized design, ran in four builds and helped in one: grt-7 took -6.5 ps to
# -1.0 ps, but flow9 stopped in it on GRT-0228, flow10 went from -25.4 ps to -94.4 ps and ended in congestion
# (GRT-0116), and flow16 went from -54.2 ps to -94.1 ps, leaving a 161 um, 47.9 fF net between two of its own
# buffers round the line-store bank. Neither repair_design after the pass (flow16b) nor a database saved ahead of it
# (flow16c, EST-0104) kept the better result. The routed repair stage repairs setup on extracted wires.

# Report
estimate_parasitics -global_routing
puts "After repair at global route"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "hold WNS fast [worst_slack -min -corner fast]"
puts "hold WNS fast_shift (scan enable held) [worst_slack -min -corner fast_shift]"
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 30 -format end

# Connect the supply pins of the cells that the repairs added
# Without it, 5,098 repair and hold buffers of grt-7's database had their VDD and VSS pins on no net, and the sign-off
# power check could not count their current (run ir-so-1).
global_connect

write_db $::env(RESULT_DIR)/10_global_route.odb
