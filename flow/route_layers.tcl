# Global-route layer capacity

# Reserve part of the lower layers for the detailed router
# M2 and M3 give room to pin access under the dense datapath. M4 to M7 keep their full capacity: over the macros only
# M5 to M7 are free, and with a fifth of them held back the first route of flow5 overflowed 7,497 times, mostly on
# horizontal crossings of the west frontier macro and the east column of the bank. The congestion iterations then
# moved nets up to ten times their pin box (2,011,475 um, -1,065 ps). With no reserve there the first route overflows
# 3,580 times and the iterations end at 1,735,463 um and -100.6 ps (runs grt-4 and grt-5).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.0

# Hold back M5 and M6 over the frontier macros
# Route-9 stalled at 830 markers after ten iterations, all over and beside frontier 0 (x 140 to 160 um, y 0 to 30 um),
# 349 of them M6 shorts, many against the macro grid's supply pads. Global route had put 12% more M6 and 20% more M5
# there than in the same flow without the corner cap (flow11), which the detailed router could not place between the
# macro grid's stacks. Part of these layers' capacity over each frontier macro, grown by 4 um, is held back so that
# global route spreads those nets.
set frontier_adjust_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($frontier_adjust_dbu) - 4.0}] [expr {[$box yMin] / double($frontier_adjust_dbu)}] \
    [expr {[$box xMax] / double($frontier_adjust_dbu) + 4.0}] [expr {[$box yMax] / double($frontier_adjust_dbu) + 4.0}]]
  foreach layer {M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.4
  }
  puts "Frontier adjustment over [$inst getName]: $region"
}
