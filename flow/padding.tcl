# Placement padding, set before every legalization
# The placer keeps padding only for its session, so each stage that legalizes sets it again.
# Every cell takes PLACE_PADDING sites on each side, which frees the M2 pin stubs of abutted cells. Cells that drive
# a clock net (tree buffers, clock gates) take CLOCK_PADDING sites instead: 26 of route-6's 49 last markers outside
# the macro seams lay within 1.5 um of two neighbor-store tree buffers (BUFx12, clkbuf_4_0_0 and clkbuf_4_1_0)
# packed among the template banks' OA22x2 muxes at the bank's south-east corner, and five of them named tree nets.
# The tree builder marks the clock nets, so before the tree only the global padding applies.
proc set_flow_padding {} {
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  set clock_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        if {![[$inst getMaster] isBlock]} {
          dpl::set_padding_inst $inst $::env(CLOCK_PADDING) $::env(CLOCK_PADDING)
          incr clock_cells
        }
        break
      }
    }
  }
  puts "Padding: $::env(PLACE_PADDING) sites a side, $::env(CLOCK_PADDING) on $clock_cells clock cells"
}
