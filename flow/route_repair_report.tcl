# TIMD routed repair: the repaired and rerouted database, extracted and reported

read_db $::env(RESULT_DIR)/12_route_repair_routed.odb
source $::env(FLOW_DIR)/route_modes.tcl
set_thread_count $::env(THREADS)

# Write the database ahead of extraction
# Extraction drops the router's patch wires from the database. The database takes its final name once the stage has
# ended, because make takes it as the stage's result.
write_db $::env(RESULT_DIR)/12_route_repair.odb.part

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set output_spef $::env(RESULT_DIR)/12_route_repair.spef
write_spef $output_spef
read_routed_timing $output_spef
report_routed_timing "Routed timing after repair, extracted parasitics" $::env(REPORT_DIR)/route_repair_after.txt
file delete $output_spef $::env(RESULT_DIR)/12_route_repair_unrouted.odb $::env(RESULT_DIR)/12_route_repair_routed.odb

# Mark the stage complete
file rename -force $::env(RESULT_DIR)/12_route_repair.odb.part $::env(RESULT_DIR)/12_route_repair.odb
