# Remove the wires of the cells whose pins a DRT-1231 stop names, in a route's input database
# A route that starts from wires can stop in its incremental pass with DRT-1231 (a pin without an access point) on
# flops that kept their place (route-18: two SE pins). As in the routed repair's retries (flow/route_retry.tcl), the
# route goes on once those cells' own wires are removed. CLEAR_ODB is the database, written again in place; CLEAR_LOG
# the stopped route's log. Every named pin is cleared; a log that names none is an error.

read_db $::env(CLEAR_ODB)
set handle [open $::env(CLEAR_LOG)]
set route_log [read $handle]
close $handle
set block [ord::get_db_block]
set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $route_log]]
if {![llength $pins]} {
  error "$::env(CLEAR_LOG) names no pin of a DRT-1231 stop"
}
set cleared_cells {}
foreach line $pins {
  regexp {Pin (\S+) does} $line -> pin_name
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 names pin $pin_name, and no instance has that name"
  }
  if {[$inst getName] in $cleared_cells} {
    continue
  }
  lappend cleared_cells [$inst getName]
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "DRT-1231 on $pin_name: removed the wires of $cleared nets of [$inst getName]"
}
write_db $::env(CLEAR_ODB)
