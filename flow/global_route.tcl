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

# Timing on global-route parasitics
estimate_parasitics -global_routing
puts "At global route"
puts "setup WNS slow [worst_slack -max -corner slow]"
puts "hold WNS fast [worst_slack -min -corner fast]"
report_tns

# Save the routed database, and report what fails on its parasitics
# The repairs are a stage of their own (global_route_repair.tcl), so that a change to them restarts from here.
write_db $::env(RESULT_DIR)/10_global_route_unrepaired.odb
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -format end

