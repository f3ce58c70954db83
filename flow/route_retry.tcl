# Detailed route that gets past DRT-1231
# After an ECO or a repair, the router can stop in its first iteration with DRT-1231 on the pin of a cell that kept
# its place, next to cells that moved or were added: the first routed repair of route-6's database stopped so on a
# template-bank flop's SE pin after 7 minutes. The wires of that cell's nets are removed and the route is run again,
# up to max_retries times. Any other error, or a pin that names no instance, stops the script.
proc route_with_access_retries {drc_report end_iteration max_retries} {
  set block [ord::get_db_block]
  for {set retry 0} {1} {incr retry} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return $retry
    }
    if {$retry >= $max_retries || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error "detailed_route: $message"
    }
    # The router prints the name with its brackets escaped; the database may hold it either way.
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed_route: $message, and no instance for pin $pin_name"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "DRT-1231 on $pin_name: removed the wires of $cleared nets of [$inst getName], routing again"
  }
}
