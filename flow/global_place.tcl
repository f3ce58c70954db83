# TIMD global placement

read_db $::env(RESULT_DIR)/4_pdn.odb
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place the port registers beside their pins
source $::env(FLOW_DIR)/place_boundary.tcl

# Thin the logic at the bank's south-east corner
# The strip of logic under the bank opens to the east below column 4's lower corner. Route-5, route-6 and route-8 ended
# with all their last markers in x 85 to 120 um, y 10 to 40 um (the corner at 109.8, 36.9 um), where the strip's through
# nets, the template banks' select nets and pin-dense mux cells meet; route-8's last 20 lay at 17.2 signal pins per um2
# against 12.5 around. A full blockage of the corner (flow9) emptied it and cost 31 ps before repair at global route.
# A partial blockage lets global placement fill only part of the corner's sites. It stands for global placement only:
# the legalizer takes any blockage that is not soft as a hard one.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_right 0
set bank_bottom 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set bank_right [expr {max($bank_right, [[$inst getBBox] xMax] / double($dbu))}]
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
if {$bank_right == 0} {
  error "No line-store macro found for the corner blockage"
}
set corner_density 40
set corner_box [list [expr {$bank_right - 25.0}] [expr {$bank_bottom - 27.0}] \
  [expr {$bank_right + 10.0}] [expr {$bank_bottom + 3.0}]]
set corner_blockage [create_blockage -region $corner_box -max_density $corner_density]
puts "Corner blockage: $corner_box at a density of $corner_density%"

# Place the cells
set drivers {}
foreach driver $::env(PLACE_DRIVEN) {
  lappend drivers -${driver}_driven
}
global_placement {*}$drivers -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

# Remove the corner blockage before any legalization
odb::dbBlockage_destroy $corner_blockage

# Free the port registers for repair and legalization
foreach inst $boundary_registers {
  $inst setPlacementStatus PLACED
}

# Report timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULT_DIR)/5_global_place.odb
