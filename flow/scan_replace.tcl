# TIMD scan replacement

read_db $::env(RESULT_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild every flop as its scan twin
# swapMaster refuses a master with more pins, so each flop is destroyed and created again under its own name.
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN} [$master getName] SDFH twin]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr flops
}

# Open every clock gate in shift
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend ties $net
  }
  $test_enable connect $scan_enable
  incr gates
}

# Remove tie cells left without loads
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# Stop on any flop without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, for example [lindex $plain 0]"
}
puts "Replaced $flops flops, joined $gates clock gates to scan_en, removed $removed tie cells"

write_db $::env(RESULT_DIR)/3_scan.odb
