# TIMD global routing

read_db $::env(RESULT_DIR)/9_repair.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/route_layers.tcl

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

