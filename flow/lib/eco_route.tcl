# The global router would count every routed wire as a blockage and search the whole grid again, so each
# rerouted net gets its guides here instead: the box of its pins, widened by a margin, on the layers up to the
# one that its length calls for.
proc reroute {net} {
  global eco_guide_margin eco_long_net signal_top_layer eco_short_net_top_layer
  set tech [[ord::get_db] getTech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set margin [expr {int($eco_guide_margin * $dbu)}]
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set pin_box [$pin getBBox]
    lappend xs [$pin_box xMin] [$pin_box xMax]
    lappend ys [$pin_box yMin] [$pin_box yMax]
  }
  set x_low [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y_low [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set length [expr {double($x_high - $x_low + $y_high - $y_low) / $dbu}]
  set top [expr {$length > $eco_long_net ? $signal_top_layer : $eco_short_net_top_layer}]
  $net clearGuides
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    if {[$layer getName] eq $top} break
  }
}

# In a new session the detailed router routes every net again from its guides, and the wires that it finds in
# the database stand in its way: kept wires made it stop on untouched pins without access point (DRT-1231) and
# leave thousands of markers (run 016's record). So every signal wire is destroyed here and the guides are kept,
# those of the global route for the nets that the repair left and the boxes above for the rest.
proc route_repaired {} {
  global out stage route_end_iterations
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
  }
  utl::info FLW 118 "$destroyed signal wires destroyed, guides kept, for the detailed route"
  detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
}
