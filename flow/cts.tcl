# TIMD clock tree

read_db $::env(RESULT_DIR)/7_place.odb
source $::env(FLOW_DIR)/load_corners.tcl
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Find the driver of a net, or NULL
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Add spare cells beside the line-store read path
# The late change replaces the substitute value of samples beyond the right edge, so spares sit by the substitution logic.
set read_xs {}
set read_ys {}
foreach inst [$block getInsts] {
  if {[string match u_neighbor_store.u_read.* [$inst getName]]} {
    lappend read_xs [lindex [$inst getLocation] 0]
    lappend read_ys [lindex [$inst getLocation] 1]
  }
}
set read_count [llength $read_xs]
if {$read_count == 0} {
  error "found no cell of the line-store read path"
}
set read_x [lindex [lsort -integer $read_xs] [expr {$read_count / 2}]]
set read_y [lindex [lsort -integer $read_ys] [expr {$read_count / 2}]]
puts "Read path of $read_count cells, median at [expr {double($read_x) / $dbu}] [expr {double($read_y) / $dbu}] um"

set spare_kinds {
  AO22x1_ASAP7_75t_L 48
  AOI22x1_ASAP7_75t_L 16
  AND2x2_ASAP7_75t_L 24
  OR2x2_ASAP7_75t_L 24
  NAND2x1_ASAP7_75t_L 24
  NOR2x1_ASAP7_75t_L 24
  INVx1_ASAP7_75t_L 24
  XOR2x1_ASAP7_75t_L 8
  BUFx2_ASAP7_75t_L 16
}
set tie_master [[ord::get_db] findMaster [lindex [split $::env(TIE_LOW_CELL) /] 0]]
set spare_index 0
set spares {}
set columns 16
foreach {master_name count} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    set column [expr {$spare_index % $columns}]
    set row [expr {$spare_index / $columns}]
    set x [expr {$read_x + ($column - $columns / 2) * 3 * $dbu}]
    set y [expr {$read_y + ($row - 8) * 2 * $row_height}]
    set spare [odb::dbInst_create $block $master spare_$spare_index]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$spare_index]
    set tie_net [odb::dbNet_create $block spare_tie_net_$spare_index]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $tie_net
      }
    }
    foreach term [$spare getITerms] {
      if {[$term isInputSignal]} {
        $term connect $tie_net
      }
    }
    $spare setLocation $x $y
    $tie setLocation [expr {$x + $dbu}] $y
    $spare setPlacementStatus PLACED
    $tie setPlacementStatus PLACED
    lappend spares $spare $tie
    incr spare_index
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "Added $spare_index spare cells"

# Take the macros off their unit's gate net
# They get gate copies of their own below, so that each gated net holds either registers or macros.
set macro_clocks {clk rclk wclk}
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach clock_name $macro_clocks {
    set clock_term [$inst findITerm $clock_name]
    if {$clock_term eq "NULL"} {
      continue
    }
    lappend detached [list $clock_term [[$clock_term getNet] getName]]
    $clock_term disconnect
  }
}
puts "Detached [llength $detached] macro clock pins"

# Split each unit gate into one gate per cluster of its registers
# A single gate at the head of a unit's whole subtree ran 300 to 470 ps ahead of its registers, more than its enable
# could give up. A gate per cluster of about 150 registers keeps that lead to one gate and a short subtree.
#
# A cluster is first cut at every empty band wider than the gap along either axis, so that no gate copy reaches across
# a macro. Cut by count alone, one copy held registers in two bank channels 40 um apart, and its buffers, which cannot
# sit on the macros, drove the far channel over that distance, 45 ps after the near one (run cts-6).
proc split_sinks {sinks limit gap} {
  set widest 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $sinks]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set width [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$width > $widest} {
        set widest $width
        set cut [list $sorted $index]
      }
    }
  }
  if {$widest > $gap} {
    lassign $cut sorted index
    return [concat [split_sinks [lrange $sorted 0 [expr {$index - 1}]] $limit $gap] \
      [split_sinks [lrange $sorted $index end] $limit $gap]]
  }
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $gap] \
    [split_sinks [lrange $sorted $half end] $limit $gap]]
}

set cluster_limit 150
set cluster_gap [expr {10 * $dbu}]
set macro_cluster_limit 6
set gate_nets [dict create]
foreach port {clk hclk} {
  set root_gates {}
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend root_gates $inst
    }
  }
  foreach gate $root_gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        lassign [[$term getInst] getLocation] x y
        lappend sinks [list $term $x $y]
      }
    }
    set clusters [split_sinks $sinks $cluster_limit $cluster_gap]
    set nets [list [$output getName]]
    set index 0
    foreach cluster $clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
      if {$index == 0} {
        set clone $gate
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        set clone_net [odb::dbNet_create $block "[$output getName]_$index"]
        $clone_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $cluster {
          set term [lindex $sink 0]
          $term disconnect
          $term connect $clone_net
        }
        lappend nets [$clone_net getName]
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
    }

    # Give the unit's macros gate copies of their own beside them
    # Hung on a leaf of the registers' tree, the line-store macros were clocked 69 ps after the registers that drive
    # them (run route-1), and their 50 ps hold then took chains of hold buffers that cost up to 900 ps of setup.
    # A gate copy beside a group of macros has a short subtree, so the macros are clocked a little ahead of their
    # drivers on the same unit gate, and their inputs meet hold with the flops' own delay.
    set macro_sinks {}
    foreach entry $detached {
      lassign $entry clock_term old_net
      if {$old_net eq [$output getName]} {
        lassign [$clock_term getAvgXY] found x y
        lappend macro_sinks [list $clock_term $x $y]
      }
    }
    # Macros whose clock pins face the same channel (one pin column) share gate copies, split along the column
    set columns [dict create]
    foreach sink $macro_sinks {
      dict lappend columns [lindex $sink 1] $sink
    }
    set macro_clusters {}
    dict for {column column_sinks} $columns {
      lappend macro_clusters {*}[split_sinks $column_sinks $macro_cluster_limit [$core dx]]
    }
    foreach cluster $macro_clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set clone_net [odb::dbNet_create $block "[$output getName]_$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $cluster {
        [lindex $sink 0] connect $clone_net
      }
      lappend nets [$clone_net getName]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
    }
    dict set gate_nets [$output getName] $nets
    puts "[$gate getName]: [llength $sinks] register sinks in [llength $clusters] gates, [llength $macro_sinks] macro clock pins in [llength $macro_clusters] gates"
  }
}
foreach entry $detached {
  lassign $entry clock_term old_net
  if {[$clock_term getNet] eq "NULL"} {
    error "macro clock pin [[$clock_term getInst] getName]/[[$clock_term getMTerm] getName] was on no unit gate ($old_net)"
  }
}
global_connect

# Build the tree
# Clock wires are estimated on M5, whose resistance is well under the platform default.
set_wire_rc -clock -layer M5
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers -balance_levels -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Balance the gate copies against each other
# The tree builder balances each copy's subtree on its own and the tree above them by levels only. In run route-1 the
# copies of one unit differed by up to 120 ps in mean arrival, which register paths between them lost as setup.
source $::env(FLOW_DIR)/balance_gates.tcl
source $::env(FLOW_DIR)/padding.tcl
set_flow_padding
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
source $::env(FLOW_DIR)/macro_clocks.tcl
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULT_DIR)/8_cts.odb
