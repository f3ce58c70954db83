# First global route without congestion iterations
# Routes the repaired tree database with the layer adjustments of the global-route stage, stops before the
# congestion iterations and keeps the overflow, so that the congestion report shows where demand exceeds capacity
# before any net is moved. A diagnostic for the stage's settings; its database is not kept.

read_db $::env(RESULT_DIR)/9_repair.odb
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/route_layers.tcl

global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(DIAG_DIR)/congestion_first.rpt -verbose
estimate_parasitics -global_routing
puts "First route"
puts "setup WNS slow [worst_slack -max -corner slow]"
report_tns
