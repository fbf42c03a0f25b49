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

# A pin whose access is blocked by the kept wiring of its neighbours: every signal net of the cells within
# eco_access_margin of its cell is routed again.
proc reroute_around {iterm} {
  global eco_access_margin
  set block [ord::get_db_block]
  set margin [expr {int($eco_access_margin * [$block getDbUnitsPerMicron])}]
  set box [[$iterm getInst] getBBox]
  set x_low [expr {[$box xMin] - $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set x_high [expr {[$box xMax] + $margin}]
  set y_high [expr {[$box yMax] + $margin}]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} continue
    foreach other_iterm [$inst getITerms] {
      set net [$other_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    reroute $net
  }
  return [dict size $nets]
}

# The router stops on pins that it finds without an access point (DRT-1231), even on nets that were not touched,
# and it fails the same way on the same input. The nets around those pins are then routed again too, and the
# route restarts.
proc route_repaired {} {
  global out stage eco_route_iterations eco_route_attempts
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pin_names [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $output]
    if {$attempt >= $eco_route_attempts || ![llength $pin_names]} {
      utl::error FLW 102 "detailed route failed: $message"
    }
    foreach line $pin_names {
      regexp {Pin (\S+) does} $line -> pin_name
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} { utl::error FLW 103 "no pin $pin_name in the database" }
      set count [reroute_around $iterm]
      utl::warn FLW 104 "$pin_name has no access point, so the $count nets of the cells around it are routed again"
    }
  }
}
