# TIMD detailed route of the nets without wires on a routed database, one attempt a session
# Used by the routed repair and the ECO. The caller runs it again while it exits with code 3 (route_attempt in
# flow/route_retry.tcl). ROUTE_ATTEMPT_IN is the database, ROUTE_ATTEMPT_OUT the routed result, ROUTE_ATTEMPT_REPORTS
# the prefix of the marker and antenna reports.

set input_odb $::env(ROUTE_ATTEMPT_IN)
read_db $input_odb
source $::env(FLOW_DIR)/load.tcl
global_connect
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/route_retry.tcl

# The router reroutes only nets without wires in its first three iterations, when the design is routed already.
route_attempt $input_odb $::env(ROUTE_ATTEMPT_OUT) $::env(ROUTE_ATTEMPT_REPORTS)_drc.rpt \
  $::env(ROUTE_REPAIR_END_ITERATION) $::env(ROUTE_ATTEMPT_REPORTS)_antenna.rpt
