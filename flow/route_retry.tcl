# Detailed routes on a routed database

# Remove the wires of the cell that a DRT-1231 stop names
# After an ECO or a repair, the router can stop in its first iteration with DRT-1231 on the pin of a cell that kept its
# place, next to cells that moved or were added: rr-1 and rr-2 stopped so on a template-bank flop's SE pin after 7
# minutes, and rr-3 on a second one after a 31-minute iteration. Routing again went on once the flop's own wires were
# removed. Returns the instance's name, or an empty string when the log holds no such stop.
proc clear_access_failure {route_log} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    return ""
  }
  set block [ord::get_db_block]
  # The router prints the name with its brackets escaped; the database may hold it either way.
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 names pin $pin_name, and no instance has that name"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "DRT-1231 on $pin_name: removed the wires of $cleared nets of [$inst getName]"
  return [$inst getName]
}

# Route once in this session, and on a DRT-1231 stop clear the named cell and write the input again
# A second detailed_route in one session starts from the first one's markers (rr-3: its retry began its first
# iteration at 2,737 markers and ended it at 6,106), so each attempt is a session of its own. The session exits with
# code 3 after writing the cleared input, which its caller takes as the sign to start the next attempt.
proc route_attempt {input_odb output_odb drc_report end_iteration antenna_report} {
  set held_rules [hold_wired_rules]
  utl::teeStringBegin
  # A marker report after every iteration: rr-4's third attempt stopped in its third iteration and left no report of
  # the 423 M1 and 898 M2 spacing markers that its second one had not cleared.
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -drc_report_iter_step 1 \
    -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {[clear_access_failure $route_log] eq ""} {
      error "detailed_route: $message"
    }
    restore_rules $held_rules
    write_db $input_odb
    exit 3
  }
  restore_rules $held_rules
  check_antennas -report_file $antenna_report
  write_db $output_odb
}

# Take the non-default rules off the nets that keep their wires
# A detailed route on a routed database checks every wire that it reads. rr-5a read its repaired database (from
# route-8, whose 20 markers held no M1 or M2 spacing marker) and counted 1,380 M1 and M2 spacing markers on the 370
# clock nets with the tree's double-spacing rule after its first repair iteration, of 2,067 in all, although 368 of
# those nets had kept their wires; rr-3 and rr-4 had the same stuck M1 and M2 markers. The session that routed these wires held them to the
# rule, so they keep their shapes, are checked by the default rules like every other wire, and get the rule back
# before the database is written. Nets that are routed again keep the rule. Returns a dictionary of net name to rule.
proc hold_wired_rules {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set held [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "Non-default rules held back on [dict size $held] routed nets"
  return $held
}

proc restore_rules {held} {
  set block [ord::get_db_block]
  dict for {name rule} $held {
    [$block findNet $name] setNonDefaultRule $rule
  }
}

# Add the signal nets of a cell to a dictionary of net name to net, in the caller's variable
proc add_signal_nets {inst nets_var} {
  upvar 1 $nets_var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set nets [$net getName] $net
    }
  }
}

# Nets of the cells that stand beside changed cells
# Every DRT-1231 stop so far named a flop that kept its place beside cells that were added or resized, and each stop
# costs up to one routing iteration (31 minutes in rr-3), so the wires of the cells that stand within reach of a
# changed cell, in its rows, are removed ahead of the route. Returns a dictionary of net name to net.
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
          add_signal_nets $other nets
        }
      }
    }
  }
  puts "Neighbors within $reach um of [llength $changed_insts] changed cells: $cells_taken cells, [dict size $nets] nets"
  return $nets
}

# Nets of the cells on changed nets
# rr-4 stopped on DRT-1231 at the SE pin of a template-bank flop whose SI net was new (a hold buffer three rows up),
# though none of its rows' neighbours had changed. Every cell on a changed net therefore loses the wires of all its
# signal nets ahead of the route, as the stops' own cells did when the route went on. Returns a dictionary of net
# name to net.
proc attached_nets {changed} {
  set cells {}
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set nets {}
  dict for {name inst} $cells {
    add_signal_nets $inst nets
  }
  puts "Cells on [dict size $changed] changed nets: [dict size $cells] cells, [dict size $nets] nets"
  return $nets
}
