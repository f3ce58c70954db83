# TIMD detailed routing

# The stage writes beside its input. A diagnosis run (make route-initial) writes to a folder of its own.
set output_dir $::env(RESULT_DIR)
if {[info exists ::env(ROUTE_OUT_DIR)]} {
  set output_dir $::env(ROUTE_OUT_DIR)
}
# A continued route (the stage's later parts, or make route-continue) starts from a routed database instead.
set input_odb $::env(RESULT_DIR)/10_global_route.odb
if {[info exists ::env(ROUTE_IN_ODB)]} {
  set input_odb $::env(ROUTE_IN_ODB)
}
# The parts before the last name their database and marker report apart from the stage's own.
set output_odb $output_dir/11_detail_route.odb
if {[info exists ::env(ROUTE_OUT_ODB)]} {
  set output_odb $::env(ROUTE_OUT_ODB)
}
set drc_report $::env(REPORT_DIR)/route_drc.rpt
if {[info exists ::env(ROUTE_DRC_REPORT)]} {
  set drc_report $::env(ROUTE_DRC_REPORT)
}
read_db $input_odb
source $::env(FLOW_DIR)/load.tcl
# Every cell's supply pins on their nets before the router reads the pins
global_connect
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(THREADS)

# Route
# Repair iterations run up to ROUTE_END_ITERATION and log the marker count after each one (DRT-0199). A marker
# report is written every ROUTE_REPORT_STEP iterations beside the final one, so a stopped run still leaves its markers.
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -drc_report_iter_step $::env(ROUTE_REPORT_STEP) -verbose 1

# Check antennas
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

write_db $output_odb
