# TIMD functional ECO on a routed database

# Settings
# A spare is taken only within this distance of the spot that its new cell's pins pull it to.
set spare_reach_um 20.0
set input_odb $::env(ECO_START)
set frozen_netlist $::env(ECO_FROZEN_NETLIST)
set patched_netlist $::env(ECO_NETLIST)
set output_odb $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Read a synthesized netlist into arrays under a tag
# The netlists are the flow's own flat Yosys output, so only cell instances and port declarations matter.
proc read_netlist {file tag} {
  upvar #0 ${tag}_type type ${tag}_pins pins ${tag}_driver driver ${tag}_inputs inputs ${tag}_outputs outputs
  upvar #0 ${tag}_buses buses
  set channel [open $file]
  set text [read $channel]
  close $channel
  array set inputs {}
  set outputs {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[[^\]]*\]\s*)?(\S+)$} $statement -> name]} {
      set inputs($name) 1
      continue
    }
    if {[regexp {^output\s+\[(\d+):(\d+)\]\s*(\S+)$} $statement -> high low name]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend outputs "$name\[$bit\]"
      }
      continue
    }
    if {[regexp {^output\s+(\S+)$} $statement -> name]} {
      lappend outputs $name
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell_type instance body]} {
      continue
    }
    if {$cell_type in {module output wire inout assign}} {
      continue
    }
    set type($instance) $cell_type
    set connections {}
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set expression [string trim $expression]
      if {[string index $expression 0] eq "\{"} {
        set bits [lreverse [lmap bit [split [string trim $expression "\{\} "] ","] {string trim $bit}]]
        lappend buses($instance) $pin $bits
        continue
      }
      lappend connections $pin $expression
      if {$pin in {Y QN Q GCLK H L CON SN}} {
        set driver($expression) [list $instance $pin]
      }
    }
    set pins($instance) $connections
  }
  puts "Read $file: [array size type] cells"
}

# Name a netlist object as the database does
# Escaped names keep their brackets escaped in the database, bus bits of ports do not.
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {[ \\[ ] \\] / \\/} [string range $name 1 end]]
  }
  return $name
}

proc cell_kind {cell_type} {
  switch -glob $cell_type {
    DFF* - SDF* {return flop}
    ICG* {return gate}
    TIE* {return tie}
    fake* {return macro}
    default {return logic}
  }
}

# Read the output functions of the standard cells
proc read_functions {files} {
  global cell_function
  foreach file $files {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    set cell ""
    set pin ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
        continue
      }
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set cell_function($cell,$pin) $function
      }
    }
  }
}

# Build a procedure that evaluates one output of a cell on bit vectors
# Negation is left unmasked here, because the caller masks the result to the pattern width.
proc cell_evaluator {cell_type pin} {
  global cell_function
  set name evaluate/$cell_type/$pin
  if {[info commands ::$name] ne ""} {
    return $name
  }
  if {![info exists cell_function($cell_type,$pin)]} {
    error "no function for $cell_type pin $pin"
  }
  set function $cell_function($cell_type,$pin)
  set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$\0} body
  set body [string map {! ~ * & + |} $body]
  proc ::$name $arguments "expr {$body}"
  return $name
}

# Give each leaf the same random patterns in both netlists
# Half of the words are biased towards 0 or 1, some strongly, so that wide conditions such as a zero count are met.
set pattern_words 128
set pattern_mask [expr {(1 << (32 * $pattern_words)) - 1}]
expr {srand(7)}
proc leaf_value {key} {
  global leaf_values pattern_words
  if {![info exists leaf_values($key)]} {
    set value 0
    for {set word 0} {$word < $pattern_words} {incr word} {
      set bits [expr {int(rand() * 4294967296.0)}]
      set bias [expr {$word % 8}]
      for {set draw 0} {$draw < 2 + 2 * ($bias >= 6)} {incr draw} {
        if {$bias == 4 || $bias == 6} {
          set bits [expr {$bits & int(rand() * 4294967296.0)}]
        } elseif {$bias == 5 || $bias == 7} {
          set bits [expr {$bits | int(rand() * 4294967296.0)}]
        }
      }
      set value [expr {($value << 32) | $bits}]
    }
    set leaf_values($key) $value
  }
  return $leaf_values($key)
}

# Simulate a net on the random patterns
# Registers, clock gates, ports and macro outputs are leaves by name, so equal values mean equal logic of the
# leaves, short of a difference that no pattern reaches. The equivalence check of sign-off proves the result.
proc net_id {tag net} {
  upvar #0 ${tag}_type type ${tag}_pins pins ${tag}_driver driver ${tag}_inputs inputs ${tag}_id id
  global register_alias pattern_mask
  if {[info exists id($net)]} {
    return $id($net)
  }
  if {![info exists driver($net)]} {
    regsub {\[\d+\]$} $net {} base
    if {[info exists inputs($base)]} {
      set value [leaf_value "port $net"]
    } else {
      set value [leaf_value "net $net"]
    }
  } else {
    lassign $driver($net) instance output
    set cell_type $type($instance)
    switch [cell_kind $cell_type] {
      flop {
        set name $instance
        if {[info exists register_alias($tag,$instance)]} {
          set name $register_alias($tag,$instance)
        }
        set value [leaf_value "register $name"]
      }
      gate {
        set value [leaf_value "gate $instance"]
      }
      tie {
        set value [expr {[string match TIEHI* $cell_type] ? $pattern_mask : 0}]
      }
      default {
        set evaluator [cell_evaluator $cell_type $output]
        set inputs_of {}
        foreach {pin input} $pins($instance) {
          dict set inputs_of $pin $input
        }
        set arguments {}
        foreach argument [info args $evaluator] {
          lappend arguments [net_id $tag [dict get $inputs_of $argument]]
        }
        set value [expr {[$evaluator {*}$arguments] & $pattern_mask}]
      }
    }
  }
  set id($net) $value
  return $value
}

# Give a net a number for its structure, the same in both netlists
# Equal numbers mean equal logic for certain, so only these nets are taken from the database instead of copied.
proc structure_id {tag net} {
  upvar #0 ${tag}_type type ${tag}_pins pins ${tag}_driver driver ${tag}_inputs inputs ${tag}_structure id
  global structures structure_count register_alias
  if {[info exists id($net)]} {
    return $id($net)
  }
  if {![info exists driver($net)]} {
    regsub {\[\d+\]$} $net {} base
    if {[info exists inputs($base)]} {
      set key "port $net"
    } else {
      set key "net $net"
    }
  } else {
    lassign $driver($net) instance output
    set cell_type $type($instance)
    switch [cell_kind $cell_type] {
      flop {
        set name $instance
        if {[info exists register_alias($tag,$instance)]} {
          set name $register_alias($tag,$instance)
        }
        set key "register $name"
      }
      gate {set key "gate $instance"}
      tie {set key "tie $cell_type"}
      default {
        set key "$cell_type $output"
        foreach {pin input} $pins($instance) {
          if {$pin ni {Y QN Q GCLK H L CON SN}} {
            append key " $pin=[structure_id $tag $input]"
          }
        }
      }
    }
  }
  if {![info exists structures($key)]} {
    set structures($key) [incr structure_count]
  }
  set id($net) $structures($key)
  return $id($net)
}

proc pin_net {tag instance pin} {
  upvar #0 ${tag}_pins pins
  foreach {name net} $pins($instance) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# Give every register the numbers of its next state and its clock
proc register_ids {tag} {
  upvar #0 ${tag}_type type
  set result {}
  foreach instance [array names type] {
    if {[cell_kind $type($instance)] eq "flop"} {
      dict set result $instance [list [net_id $tag [pin_net $tag $instance D]] [net_id $tag [pin_net $tag $instance CLK]]]
    }
  }
  return $result
}

# Compare the netlists register by register
read_netlist $frozen_netlist frozen
read_netlist $patched_netlist patched
read_functions $::env(SLOW_LIBS)
set structure_count 0

# Match registers that synthesis named differently
# Merged registers take one of their names, and unnamed ones a cell number, so names can shift with any change.
# Each round gives all unmatched registers one value, and pairs those whose next state and clock simulate alike
# in exactly one register of each netlist. Names that differ only in Yosys's cell numbers are paired next, and
# unnamed registers left over in the order of their cell numbers, which follows the RTL.
proc register_names {tag} {
  upvar #0 ${tag}_type type
  set names {}
  foreach instance [array names type] {
    if {[cell_kind $type($instance)] eq "flop"} {
      dict set names $instance 1
    }
  }
  return $names
}
set frozen_names [register_names frozen]
set patched_names [register_names patched]
set unmatched(frozen) {}
set unmatched(patched) {}
dict for {name -} $frozen_names {
  if {![dict exists $patched_names $name]} {
    lappend unmatched(frozen) $name
  }
}
dict for {name -} $patched_names {
  if {![dict exists $frozen_names $name]} {
    lappend unmatched(patched) $name
  }
}
puts "Registers named in one netlist only: [llength $unmatched(frozen)] frozen, [llength $unmatched(patched)] patched"

for {set round 1} {$round <= 3} {incr round} {
  array unset frozen_id
  array unset patched_id
  foreach tag {frozen patched} {
    foreach instance $unmatched($tag) {
      set register_alias($tag,$instance) unmatched
    }
  }
  set keys {}
  foreach tag {frozen patched} {
    foreach instance $unmatched($tag) {
      set key [list [net_id $tag [pin_net $tag $instance D]] [net_id $tag [pin_net $tag $instance CLK]]]
      dict lappend keys $key [list $tag $instance]
    }
  }
  set paired 0
  dict for {key members} $keys {
    if {[llength $members] != 2 || [lindex $members 0 0] eq [lindex $members 1 0]} {
      continue
    }
    foreach member $members {
      set [lindex $member 0]_name [lindex $member 1]
    }
    set register_alias(patched,$patched_name) $frozen_name
    unset register_alias(frozen,$frozen_name)
    set unmatched(frozen) [lsearch -all -inline -not -exact $unmatched(frozen) $frozen_name]
    set unmatched(patched) [lsearch -all -inline -not -exact $unmatched(patched) $patched_name]
    incr paired
  }
  puts "Round $round: paired $paired registers by function"
  if {$paired == 0} {
    break
  }
}
# Pair names that differ only in the numbers of Yosys's internal cells
foreach tag {frozen patched} {
  set generic($tag) {}
  foreach instance $unmatched($tag) {
    regsub -all {\$\d+\.} $instance {$.} name
    dict lappend generic($tag) $name $instance
  }
}
set paired 0
dict for {name members} $generic(frozen) {
  if {[llength $members] != 1 || ![dict exists $generic(patched) $name] || [llength [dict get $generic(patched) $name]] != 1} {
    continue
  }
  set frozen_name [lindex $members 0]
  set patched_name [lindex [dict get $generic(patched) $name] 0]
  set register_alias(patched,$patched_name) $frozen_name
  unset -nocomplain register_alias(frozen,$frozen_name)
  set unmatched(frozen) [lsearch -all -inline -not -exact $unmatched(frozen) $frozen_name]
  set unmatched(patched) [lsearch -all -inline -not -exact $unmatched(patched) $patched_name]
  incr paired
}
puts "Paired $paired registers by name without cell numbers"
foreach tag {frozen patched} {
  set numbered($tag) {}
  foreach instance $unmatched($tag) {
    if {[regexp {^_(\d+)_$} $instance -> number]} {
      lappend numbered($tag) [list $number $instance]
    }
  }
  set numbered($tag) [lsort -integer -index 0 $numbered($tag)]
}
if {[llength $numbered(frozen)] == [llength $numbered(patched)]} {
  foreach frozen_entry $numbered(frozen) patched_entry $numbered(patched) {
    set frozen_name [lindex $frozen_entry 1]
    set patched_name [lindex $patched_entry 1]
    set register_alias(patched,$patched_name) $frozen_name
    unset -nocomplain register_alias(frozen,$frozen_name)
    set unmatched(frozen) [lsearch -all -inline -not -exact $unmatched(frozen) $frozen_name]
    set unmatched(patched) [lsearch -all -inline -not -exact $unmatched(patched) $patched_name]
  }
  puts "Paired [llength $numbered(frozen)] unnamed registers by cell number"
}
foreach tag {frozen patched} {
  foreach instance $unmatched($tag) {
    unset -nocomplain register_alias($tag,$instance)
  }
}
array unset frozen_id
array unset patched_id

# Pair again the registers whose names moved between merged twins
# A patched register whose partner simulates differently takes a frozen register of its own next state and clock,
# one that no matching register holds if there is one. Values downstream change with each pairing, so this runs
# until nothing moves. A register left without such a match keeps its partner and counts as changed.
proc partner {instance} {
  global register_alias
  if {[info exists register_alias(patched,$instance)]} {
    return $register_alias(patched,$instance)
  }
  return $instance
}
proc loose_registers {} {
  global frozen_registers patched_registers
  set loose {}
  dict for {instance ids} $patched_registers {
    set name [partner $instance]
    if {![dict exists $frozen_registers $name] || [dict get $frozen_registers $name] ne $ids} {
      lappend loose $instance
    }
  }
  return $loose
}
for {set round 1} {$round <= 6} {incr round} {
  set frozen_registers [register_ids frozen]
  set patched_registers [register_ids patched]
  set by_value {}
  dict for {name ids} $frozen_registers {
    dict lappend by_value $ids $name
  }
  set loose [loose_registers]
  set held {}
  dict for {instance ids} $patched_registers {
    if {$instance ni $loose} {
      dict set held [partner $instance] 1
    }
  }
  set moved 0
  foreach instance $loose {
    set ids [dict get $patched_registers $instance]
    if {![dict exists $by_value $ids]} {
      continue
    }
    set choice ""
    foreach name [dict get $by_value $ids] {
      if {![dict exists $held $name]} {
        set choice $name
        break
      }
    }
    if {$choice eq ""} {
      set choice [lindex [dict get $by_value $ids] 0]
    }
    set register_alias(patched,$instance) $choice
    dict set held $choice 1
    incr moved
  }
  puts "Round $round: paired $moved registers again by next state"
  array unset frozen_id
  array unset patched_id
  if {$moved == 0} {
    break
  }
}
set frozen_registers [register_ids frozen]
set patched_registers [register_ids patched]

# Check that every frozen register keeps a function
# A frozen register without a partner stays where another register of its next state exists, because synthesis
# keeps some twins apart. A changed register whose partner also holds an unchanged one becomes a new register.
set claims {}
set patched_values {}
dict for {instance ids} $patched_registers {
  dict lappend claims [partner $instance] $instance
  dict set patched_values $ids 1
}
set twins 0
set split {}
dict for {name ids} $frozen_registers {
  if {![dict exists $claims $name]} {
    if {![dict exists $patched_values $ids]} {
      error "frozen register $name has no partner in the patched netlist"
    }
    incr twins
    continue
  }
  set keeps 0
  foreach instance [dict get $claims $name] {
    if {[dict get $patched_registers $instance] eq $ids} {
      set keeps 1
    }
  }
  foreach instance [dict get $claims $name] {
    if {$keeps && [dict get $patched_registers $instance] ne $ids} {
      lappend split $instance
    }
  }
}
puts "Kept $twins frozen registers as twins of patched ones, [llength $split] changed registers become new ones"

# Find changed and new registers
# A register changes where its next state differs on some pattern. One that differs only on conditions that no
# pattern meets is left as it was, and the equivalence check of sign-off then fails on it.
set changed {}
set added $split
dict for {instance ids} $patched_registers {
  set name [partner $instance]
  if {$instance in $split} {
    continue
  }
  if {![dict exists $frozen_registers $name]} {
    lappend added $instance
  } elseif {[dict get $frozen_registers $name] ne $ids} {
    if {[lindex [dict get $frozen_registers $name] 1] ne [lindex $ids 1]} {
      error "register $name changes its clock, which this ECO does not handle"
    }
    dict set changed $instance $name
  }
}

# Stop on a change at an output port or a macro input, which this ECO does not copy
proc endpoint_ids {tag} {
  upvar #0 ${tag}_type type ${tag}_pins pins ${tag}_outputs outputs ${tag}_buses buses
  set result {}
  foreach net $outputs {
    dict set result "port $net" [net_id $tag $net]
  }
  foreach instance [array names type] {
    if {[cell_kind $type($instance)] ne "macro"} {
      continue
    }
    set connections $pins($instance)
    if {[info exists buses($instance)]} {
      foreach {pin bits} $buses($instance) {
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          lappend connections "$pin\[$bit\]" [lindex $bits $bit]
        }
      }
    }
    foreach {pin net} $connections {
      if {![string match *_out* $pin]} {
        dict set result "macro $instance/$pin" [net_id $tag $net]
      }
    }
  }
  return $result
}
set frozen_endpoints [endpoint_ids frozen]
dict for {endpoint id} [endpoint_ids patched] {
  if {![dict exists $frozen_endpoints $endpoint] || [dict get $frozen_endpoints $endpoint] ne $id} {
    error "$endpoint changes, and this ECO handles register next states only"
  }
}

puts "Registers: [dict size $changed] with a new next state, [llength $added] new"

# Number every frozen net, so that logic the database already has is reused
foreach instance [array names frozen_type] {
  foreach {pin net} $frozen_pins($instance) {
    if {$pin in {Y QN Q H L CON SN}} {
      set frozen_net_of([structure_id frozen $net]) $net
    }
  }
}

# Read the database
read_db $input_odb
source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/route_layers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the placement and the pins of every net
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Start incremental global routing, so that the router follows every edit below
global_route -start_incremental

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find or build the database net for a net of the patched netlist
set new_cells {}
set new_nets {}
set cell_index 0
proc eco_net {net} {
  global block frozen_net_of patched_driver patched_type patched_pins patched_inputs register_alias
  global eco_nets new_cells new_nets cell_index new_flops
  if {[info exists eco_nets($net)]} {
    return $eco_nets($net)
  }
  set id [structure_id patched $net]

  # Reuse an existing register output, port or equal net
  if {[info exists patched_driver($net)]} {
    lassign $patched_driver($net) instance output
    if {[cell_kind $patched_type($instance)] eq "flop"} {
      if {[info exists new_flops($instance)]} {
        set eco_nets($net) [[$new_flops($instance) findITerm QN] getNet]
        return $eco_nets($net)
      }
      set name $instance
      if {[info exists register_alias(patched,$instance)]} {
        set name $register_alias(patched,$instance)
      }
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "register $name is not in the database"
      }
      set eco_nets($net) [[$inst findITerm QN] getNet]
      return $eco_nets($net)
    }
  }
  if {[info exists frozen_net_of($id)]} {
    set found [$block findNet [db_name $frozen_net_of($id)]]
    if {$found ne "NULL" && [llength [$found getITerms]] > 0} {
      foreach iterm [$found getITerms] {
        if {[$iterm isOutputSignal]} {
          set eco_nets($net) $found
          return $found
        }
      }
    }
  }
  if {![info exists patched_driver($net)]} {
    set found [$block findNet [db_name $net]]
    if {$found eq "NULL"} {
      error "net $net of the patched netlist has no driver and no match in the database"
    }
    set eco_nets($net) $found
    return $found
  }

  # Copy the driving gate and then its inputs
  lassign $patched_driver($net) instance output
  set cell_type $patched_type($instance)
  if {[cell_kind $cell_type] ni {logic tie}} {
    error "cannot copy $instance ($cell_type)"
  }
  incr cell_index
  set inst [odb::dbInst_create $block [find_master $cell_type] eco_cell_$cell_index]
  lappend new_cells $inst
  foreach {pin pin_net} $patched_pins($instance) {
    if {$pin in {Y QN Q H L CON SN}} {
      set db_net [odb::dbNet_create $block eco_net_${cell_index}_$pin]
      lappend new_nets $db_net
      [$inst findITerm $pin] connect $db_net
      set eco_nets($pin_net) $db_net
    }
  }
  foreach {pin pin_net} $patched_pins($instance) {
    if {$pin ni {Y QN Q H L CON SN}} {
      [$inst findITerm $pin] connect [eco_net $pin_net]
    }
  }
  return $eco_nets($net)
}

# Create the new registers
# They are plain flops off the scan chains, with the clock of the nearest register on the same gate.
set new_flop_list {}
foreach instance $added {
  set name [db_name $instance]
  if {[$block findInst $name] ne "NULL"} {
    append name _eco
  }
  set inst [odb::dbInst_create $block [find_master $patched_type($instance)] $name]
  set new_flops($instance) $inst
  lappend new_flop_list $inst
  set output_net [odb::dbNet_create $block eco_net_[llength $new_flop_list]_QN]
  lappend new_nets $output_net
  [$inst findITerm QN] connect $output_net
  set eco_nets([pin_net patched $instance QN]) $output_net
}

# Copy the cones of the changed and new registers
set old_d_nets {}
set rewired {}
dict for {instance name} $changed {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  set d_term [$inst findITerm D]
  set new_net [eco_net [pin_net patched $instance D]]
  set old_net [$d_term getNet]
  if {$old_net eq $new_net} {
    continue
  }
  $d_term disconnect
  $d_term connect $new_net
  lappend old_d_nets $old_net
  lappend rewired $inst
}
foreach instance $added {
  [$new_flops($instance) findITerm D] connect [eco_net [pin_net patched $instance D]]
}
puts "Copied [llength $new_cells] gates, rewired [llength $rewired] registers, added [llength $new_flop_list] registers"

# Find the spot of each new cell from the cells on its nets
# Existing cells count first. Cells with new neighbours only take their mean, over a few passes.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [concat $new_cells $new_flop_list]
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}
set core [$block getCoreArea]
set spot {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        }
        if {![info exists is_new($other_name)]} {
          lassign [inst_center $other_inst] x y
        } elseif {[dict exists $spot $other_name]} {
          lassign [dict get $spot $other_name] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set spot [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# Take spares that fit the function and the spot
# A spare's inputs are on its own tie net while it is unused.
proc cell_function {name} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $name {} function
  return $function
}
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set tie_net [$block findNet spare_tie_net_$index]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [cell_function [[$inst getMaster] getName]] $inst
  }
}
set reach [expr {$spare_reach_um * $dbu}]
set spare_used {}
set spare_ties {}
set kept_cells {}
foreach inst $new_cells {
  set name [$inst getName]
  set function [cell_function [[$inst getMaster] getName]]
  if {![dict exists $spot $name] || ![dict exists $free_spares $function]} {
    lappend kept_cells $inst
    continue
  }
  lassign [dict get $spot $name] x y
  set best ""
  set best_distance $reach
  foreach spare [dict get $free_spares $function] {
    lassign [inst_center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend kept_cells $inst
    continue
  }
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $best]
  regexp {^spare_(\d+)$} [$best getName] -> index
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$best findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  lappend spare_used $best
  lappend spare_ties spare_tie_$index
}
set new_cells $kept_cells
puts "Used [llength $spare_used] spares, [llength $new_cells] new gates"

# Remove the ties of the spares that were taken
set removed {}
foreach name $spare_ties {
  set tie [$block findInst $name]
  set net [[output_iterm $tie] getNet]
  $tie setDoNotTouch 0
  lappend removed $name
  odb::dbInst_destroy $tie
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Sweep the gates that the old next states leave without loads
set queue $old_d_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    if {[cell_kind [[$inst getMaster] getName]] ni {logic tie} || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend queue $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Removed [llength $removed] cells"

# Connect the new registers to the clock
# Each takes the leaf clock net of the nearest register that shares its clock gate in both netlists.
foreach instance $added {
  set inst $new_flops($instance)
  set clock_id [net_id patched [pin_net patched $instance CLK]]
  lassign [dict get $spot [$inst getName]] x y
  set best ""
  set best_distance ""
  dict for {name ids} $frozen_registers {
    if {[lindex $ids 1] != $clock_id} {
      continue
    }
    set other [$block findInst [db_name $name]]
    if {$other eq "NULL"} {
      continue
    }
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register shares the clock of $instance"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
}

# Place the new cells and legalize them alone
foreach inst [concat $new_cells $new_flop_list] {
  set name [$inst getName]
  if {[dict exists $spot $name]} {
    lassign [dict get $spot $name] x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/padding.tcl
set_flow_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of nets whose pins changed or moved
set changed_nets {}
foreach inst [concat $new_cells $new_flop_list $spare_used] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK RESET}} {
    continue
  }
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Rerouting [dict size $changed_nets] changed nets, $destroyed of them had wires"

# Write the change list
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [lindex [dict get $start_state $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set report [open $report_dir/eco_changes.txt w]
puts $report [format "%-28s %6d" "registers rewired" [llength $rewired]]
puts $report [format "%-28s %6d" "registers added" [llength $new_flop_list]]
puts $report [format "%-28s %6d" "gates added" [llength $new_cells]]
puts $report [format "%-28s %6d" "spares used" [llength $spare_used]]
puts $report [format "%-28s %6d" "cells removed" [llength $removed]]
puts $report [format "%-28s %6d" "start cells moved" $moved]
puts $report [format "%-28s %6d" "nets rerouted" [dict size $changed_nets]]
close $report
puts [read [open $report_dir/eco_changes.txt]]
set listing [open $report_dir/eco_cells.txt w]
foreach inst $rewired {
  puts $listing "rewired [$inst getName]"
}
foreach inst [concat $new_flop_list $new_cells] {
  puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $spare_used {
  puts $listing "spare [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $listing "removed $name"
}
close $listing

# Write the placed database, on which the netlist checks need not wait for routing
write_db [file rootname $output_odb]_placed.odb
# A trial can stop here, for example on a database that is globally routed only
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY) eq "1"} {
  puts "ECO_PLACE_ONLY is set: stopping before routing, with [file rootname $output_odb]_placed.odb written"
  exit
}

# Route the changed nets globally, and write the database and its netlist for the detailed route
# The detailed route runs in sessions of its own (flow/route_attempt.tcl, started by make), as in the routed repair.
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
write_verilog [file rootname $output_odb].v
write_db [file rootname $output_odb]_unrouted.odb
