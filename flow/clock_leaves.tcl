# Buffering of far clock leaves
# Sign-off allows 60 ps of slew at a register's clock pin at TT. On rr-7's final database 8 of 16,163 clock pins read
# up to 72.2 ps there, the worst u_cu_port.in_ready. Registers that no unit gate clocks (the reset synchronizer, the
# ports' handshake registers) hang from the root's wire repeaters, which stand on its path to the tree's middle: on
# flow11's tree u_cu_port.in_ready and the three u_reset_sync stages sat 43 to 47 um from their repeater (61 to 68 ps
# at TT on placement parasitics) and u_rec_port.in_ready 102 um (139 ps). Wire sets these slews, so the SS figure is
# within a tenth of the TT one (70.3 against 67.6 ps). Each clock pin over the limit at SS on the extracted
# wires joins a group of such pins within the reach of each other on its net, and each group gets a buffer of
# its own at its center; the long wire then ends at that buffer's input.
# The limit is checked at the worst corner loaded, in picoseconds; reach is in microns.

proc buffer_clock_leaves {limit_ps reach_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets [dict create]
  foreach pin [get_pins */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend nets [[$iterm getNet] getName] [list [get_full_name $pin] $x $y $slew]
  }
  dict for {net_name sinks} $nets {
    # Single-linkage groups of the slow pins
    set groups {}
    foreach sink $sinks {
      lassign $sink - x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach other $group {
          lassign $other - ox oy
          if {(abs($x - $ox) + abs($y - $oy)) / double($dbu) <= $reach_um} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend joined {*}$group
        } else {
          lappend rest $group
        }
      }
      lappend joined $sink
      set groups [linsert $rest end $joined]
    }
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
      set worst [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 3}]]
      set made [insert_buffer -buffer_cell $cell -net [get_nets $net_name] \
        -load_pins [get_pins [lmap sink $group {lindex $sink 0}]] -location [list $cx $cy] \
        -buffer_name clock_leaf_${count}_ -net_name clock_leaf_net_${count}_]
      set buffer [sta::sta_to_db_inst $made]
      if {$buffer eq "NULL"} {
        error "insert_buffer made no cell on $net_name"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      puts [format "Clock leaf %s: %d pins of %s, up to %.1f ps, buffered at %.2f %.2f um" [$buffer getName] \
        [llength $group] $net_name $worst $cx $cy]
      incr count
    }
  }
  puts "Buffered $count far clock leaves"
  return $count
}
