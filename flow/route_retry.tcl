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

# Nets of the cells that stand beside changed cells
# Every DRT-1231 stop so far (rr-1, rr-2, rr-3) named a template-bank flop that kept its place beside cells that were
# added or resized, and routing it again went on once that flop's own wires were removed. Each stop costs up to one
# routing iteration (31 minutes in rr-3), so the wires of the cells that stand within reach of a changed cell, in its
# rows, are removed ahead of the route. Returns a dictionary of net name to net.
proc neighbor_nets {changed_insts reach} {
  set block [ord::get_db_block]
  set bucket 2000
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells "[$box yMin],[expr {[$box xMin] / $bucket}]" $inst
  }
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set changed_names {}
  foreach inst $changed_insts {
    dict set changed_names [$inst getName] 1
  }
  set nets {}
  set cells_taken 0
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach_dbu}]
    set right [expr {[$box xMax] + $reach_dbu}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {[$box yMax] - [$box yMin]}]} {
      for {set b [expr {$left / $bucket - 1}]} {$b <= $right / $bucket} {incr b} {
        if {![dict exists $cells "$y,$b"]} {
          continue
        }
        foreach other [dict get $cells "$y,$b"] {
          if {[dict exists $changed_names [$other getName]]} {
            continue
          }
          set other_box [$other getBBox]
          if {[$other_box xMax] < $left || [$other_box xMin] > $right} {
            continue
          }
          incr cells_taken
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  puts "Neighbors within $reach um of [llength $changed_insts] changed cells: $cells_taken cells, [dict size $nets] nets"
  return $nets
}
