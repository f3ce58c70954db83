# TIMD detailed route continued from a routed database, one router iteration a step
#
# A route that starts from wires runs the router's own iterations 0 to 2 in its incremental mode, which routes only
# nets without wires but builds every work unit of the die: on flow18 each took 46, 46 and 31 minutes and left the
# markers as they were (route-14, route-15). This script runs the router in single steps instead. The first step
# is that incremental pass once (it finds the markers of the wires that it reads); the later steps take the rows of
# the router's own schedule from ROUTE_STEP_FIRST_ROW (3, its first repair iteration) to ROUTE_END_ITERATION, so
# the repair iterations are those of a route of one part. A step with no marker left does nothing.
#
# ROUTE_IN_ODB is the routed input, ROUTE_OUT_ODB the result (default: 11_detail_route.odb beside the stage's other
# results), ROUTE_DRC_REPORT the marker report.

set input_odb $::env(ROUTE_IN_ODB)
set output_odb $::env(RESULT_DIR)/11_detail_route.odb
if {[info exists ::env(ROUTE_OUT_ODB)]} {
  set output_odb $::env(ROUTE_OUT_ODB)
}
set drc_report $::env(REPORT_DIR)/route_drc.rpt
if {[info exists ::env(ROUTE_DRC_REPORT)]} {
  set drc_report $::env(ROUTE_DRC_REPORT)
}
set first_row 3
if {[info exists ::env(ROUTE_STEP_FIRST_ROW)]} {
  set first_row $::env(ROUTE_STEP_FIRST_ROW)
}
set last_row $::env(ROUTE_END_ITERATION)

read_db $input_odb
source $::env(FLOW_DIR)/load.tcl
global_connect
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(THREADS)

# The router's schedule (FlexDR.cpp, strategy()), rows 0 to 32, in its own costs: the route shape cost 8 and the
# marker cost 32 of its configuration. Columns: clip size, offset, maze iterations, DRC cost, marker cost, fixed
# shape cost, marker decay, rip-up mode (0 DRC, 1 all, 2 near DRC, 3 incremental), follow guides.
set s 8
set m 32
set schedule [list \
  [list 7  0 3 $s 0 $s 0.95 1 1] \
  [list 7 -2 3 $s $s $s 0.95 1 1] \
  [list 7 -5 3 $s $s $s 0.95 1 1] \
  [list 7  0 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7 -1 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7 -2 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7 -3 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7 -4 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7 -5 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7 -6 8 $s $m [expr {2 * $s}] 0.95 0 0] \
  [list 7  0 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
  [list 7 -1 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
  [list 7 -2 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
  [list 7 -3 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
  [list 7 -4 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
  [list 7 -5 8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
  [list 7 -6 8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
  [list 7 -3 8 $s $m [expr {4 * $s}] 0.95 1 0] \
  [list 7  0 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
  [list 7 -1 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
  [list 7 -2 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] \
  [list 7 -3 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] \
  [list 7 -4 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] \
  [list 7 -5 8 $s $m [expr {10 * $s}] 0.95 2 0] \
  [list 7 -6 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] \
  [list 5 -2 8 $s $m [expr {10 * $s}] 0.95 1 0] \
  [list 7  0 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
  [list 7 -1 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
  [list 7 -2 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
  [list 7 -3 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
  [list 7 -4 8 $s $m [expr {50 * $s}] 0.95 2 0] \
  [list 7 -5 8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.95 0 0] \
  [list 7 -6 8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.95 0 0]]
if {$last_row >= [llength $schedule]} {
  error "ROUTE_END_ITERATION $last_row is beyond the schedule's last row [expr {[llength $schedule] - 1}]"
}

# Pin access, track assignment of nets without wires and the router's set-up; no iteration yet
detailed_route -single_step_dr -output_drc $drc_report -droute_end_iter $last_row \
  -drc_report_iter_step $::env(ROUTE_REPORT_STEP) -verbose 1

# Step 0: row 0 in the incremental mode, as the router runs it on a routed design
set row0 [lreplace [lindex $schedule 0] 7 7 3]
drt::step_dr {*}$row0
puts "Route step 0 (incremental pass): [detailed_route_num_drvs] markers"
for {set row $first_row} {$row <= $last_row} {incr row} {
  if {[detailed_route_num_drvs] == 0} {
    break
  }
  drt::step_dr {*}[lindex $schedule $row]
  puts "Route step of row $row: [detailed_route_num_drvs] markers"
}
drt::step_end

check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
write_db $output_odb
