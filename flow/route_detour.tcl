# Pin box against global-route guides, for every routed net
# For each signal and clock net of a global-routed database: pins, half-perimeter of the pins' box, the box's
# center, and the length of its guides (the long side of each guide, summed). The guides cover whole gcells, so
# their sum reads above the router's own wire length; the ratio between nets and the place of the excess are what
# count. flow/route_maps.py maps the table.

read_db $::env(DIAG_ODB)
set block [ord::get_db_block]
set table [open $::env(DIAG_DIR)/detour.tsv w]
puts $table "net\ttype\tpins\thpwl_um\tx_um\ty_um\tguide_um"
set nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set guide 0
  foreach g [$net getGuides] {
    set box [$g getBox]
    set guide [expr {$guide + max([$box dx], [$box dy])}]
  }
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set cx [expr {([lindex $xs end] + [lindex $xs 0]) / 2000.0}]
  set cy [expr {([lindex $ys end] + [lindex $ys 0]) / 2000.0}]
  puts $table "[$net getName]\t$type\t[llength $xs]\t$hpwl\t$cx\t$cy\t[expr {$guide / 1000.0}]"
  incr nets
}
close $table
if {$nets == 0} {
  error "no routed nets in $::env(DIAG_ODB)"
}
puts "Wrote $nets nets to $::env(DIAG_DIR)/detour.tsv"
