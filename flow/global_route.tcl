# TIMD global routing

read_db $::env(RESULT_DIR)/9_repair.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Reserve part of the lower layers for the detailed router
# M2 and M3 give room to pin access under the dense datapath. M4 to M7 keep their full capacity: over the macros only
# M5 to M7 are free, and with a fifth of them held back the first route of flow5 overflowed 7,497 times, mostly on
# horizontal crossings of the west frontier macro and the east column of the bank. The congestion iterations then
# moved nets up to ten times their pin box (2,011,475 um, -1,065 ps). With no reserve there the first route overflows
# 3,580 times and the iterations end at 1,735,463 um and -100.6 ps (runs grt-4 and grt-5).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.0

# Route
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
puts "At global route"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "hold WNS fast [worst_slack -min -corner fast]"
report_tns

# Save the routed database before repair, and report what fails on its parasitics
# Run flow5 read -1,065 ps here against -132.7 ps after the tree on placement parasitics, with a third more wire than
# route-2, and its repair ran for over an hour without a report: the unrepaired database lets the paths be read and the
# repair be restarted alone.
write_db $::env(RESULT_DIR)/10_global_route_unrepaired.odb
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -format end

# Repair slew and capacitance in an incremental route
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup at the slow corner
# Each failing endpoint gets at most GRT_SETUP_PASSES passes, which bounds the stage's time as in the repair stage.
repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes $::env(GRT_SETUP_PASSES) -max_utilization 70
puts "After setup repair at global route"
puts "setup WNS slow [worst_slack -max -corner slow]"
report_tns

# Repair hold at both corners and legalize
# Hold repair may not take setup slack here, as after the tree; the routed repair stage mends what it leaves.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 25 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_incremental.rpt

# Report
estimate_parasitics -global_routing
puts "After repair at global route"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "hold WNS fast [worst_slack -min -corner fast]"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULT_DIR)/10_global_route.odb
