source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/detail.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/eco_timing.tcl
set out $::env(STAGE_DIR)
set stage 5_3_eco
set_thread_count $::env(THREADS)

read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
unset_dont_use $fast_cells
# the slower flavours that the hold step may take, read here if the database has no cell of them yet
foreach vt $hold_vts {
  if {[[ord::get_db] findMaster HB1xp67_ASAP7_75t_$vt] eq "NULL"} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# routed parasitics, extracted in a session of their own
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $out/${stage}_routed.spef
}
set parasitics extracted
set report_stage $stage
set stage ${report_stage}_before
source $::env(FLOW_DIR)/lib/report.tcl
set stage $report_stage

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clock drivers: repair_design leaves clock nets alone, so a buffer or gate whose register clock pins slew over
# eco_clock_slew at the worst loaded corner is sized up here, two steps of its family a round.
proc clock_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
set clock_resized 0
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
  set resized_now 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)x([0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> family size flavor]} continue
    set sizes [dict get $eco_clock_sizes $family]
    set at [lsearch -exact $sizes $size]
    if {$at < 0 || $at == [llength $sizes] - 1} continue
    set output [$inst findITerm [expr {$family eq "BUF" ? "Y" : "GCLK"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[clock_pin_slew $net] <= $eco_clock_slew} continue
    set target [lindex $sizes [expr {min($at + 2, [llength $sizes] - 1)}]]
    replace_cell [$inst getName] ${family}x${target}_$flavor
    incr resized_now
  }
  incr clock_resized $resized_now
  if {!$resized_now} break
}
utl::info FLW 101 "$clock_resized clock buffers and gates sized up for register clock-pin slew over $eco_clock_slew ps"

# the repair steps that eco_repair names (design, vt, setup, hold, holdvt), in that order
if {"design" in $eco_repair} {
  repair_design
}
if {"vt" in $eco_repair} {
  utl::info FLW 114 "[swap_vt_on_paths] cells changed to super-low Vt on the worst setup paths"
}
if {"setup" in $eco_repair} {
  repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_limits {*}$eco_moves
}
if {"hold" in $eco_repair} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}$eco_moves
  set_dont_use $hold_cells
  utl::info FLW 117 "[mend_hold] hold buffers inserted in front of single endpoints"
}
if {"holdvt" in $eco_repair} {
  utl::info FLW 121 "[swap_vt_for_hold] cells changed to a slower flavour on hold paths"
}

# Markers that the route left, when eco_route_markers is set: every signal net in one is routed again, and
# where a signal net is shorted to a supply net, its cells within eco_marker_reach of the marker move
# eco_marker_shift away from it in x, so that their pins leave the shadow of the supply's via stack (run 015's
# last marker lay between a driver and a load on either side of a VSS rail under a VSS stack).
set marker_nets [dict create]
set moved [dict create]
set marker_report $out/reports/5_2_route_drc.rpt
if {![file exists $marker_report]} { utl::error FLW 106 "no DRC report of the route at $marker_report" }
set dbu [$block getDbUnitsPerMicron]
set marker_lines [split [read [set channel [open $marker_report]]] "\n"]
close $channel
set marker_count 0
for {set i 0} {$eco_route_markers && $i < [llength $marker_lines]} {incr i} {
  if {![string match "violation type:*" [lindex $marker_lines $i]]} continue
  incr marker_count
  set sources [lindex $marker_lines [expr {$i + 1}]]
  set box_line [lindex $marker_lines [expr {$i + 2}]]
  if {![regexp {^\s*srcs:} $sources] ||
      ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box_line -> mx0 my0 mx1 my1]} {
    utl::error FLW 107 "unparsed marker in $marker_report: $sources $box_line"
  }
  set signal {}
  set supply 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} { utl::error FLW 108 "marker names $source, which is not in the database" }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply 1
    } elseif {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend signal $net
      dict set marker_nets [$net getName] $net
    }
  }
  if {!$supply} continue
  set mx [expr {($mx0 + $mx1) / 2.0}]
  foreach net $signal {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x0 [expr {double([$box xMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$x1 < $mx0 - $eco_marker_reach || $x0 > $mx1 + $eco_marker_reach ||
          $y1 < $my0 - $eco_marker_reach || $y0 > $my1 + $eco_marker_reach} continue
      if {[dict exists $moved [$inst getName]]} continue
      set step [expr {int($eco_marker_shift * $dbu) * (($x0 + $x1) / 2.0 < $mx ? -1 : 1)}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      dict set moved [$inst getName] $inst
      utl::info FLW 109 "[$inst getName] moves [expr {double($step) / $dbu}] um in x, away from the marker at $mx [expr {($my0 + $my1) / 2.0}] um"
    }
  }
}
utl::info FLW 110 "$marker_count markers read in the route's report; [dict size $marker_nets] signal nets in them to route again, [dict size $moved] cells moved"

# The flavours of a cell share their pin shapes, so a cell that only changed threshold voltage keeps its place
# and its wiring. This is checked master against master.
proc pin_shapes {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set pin_match [dict create]
proc same_pins {old new} {
  global pin_match
  if {$old eq $new} { return 1 }
  if {![dict exists $pin_match [list $old $new]]} {
    dict set pin_match [list $old $new] [expr {[pin_shapes $old] eq [pin_shapes $new]}]
  }
  return [dict get $pin_match [list $old $new]]
}

# Unchanged cells are locked while the new and resized ones are legalized, and released after. The placement's
# padding on the new cells keeps them from abutting old ones and taking the access to their pins.
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $moved $name] && [dict exists $before $name] && [same_pins [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend padded $inst
  }
}
set_placement_padding -global -left 0 -right 0
foreach inst $padded {
  dpl::set_padding_inst $inst $place_padding $place_padding
}
if {[catch {detailed_placement -max_displacement $legalize_displacement}]} {
  utl::warn FLW 105 "the new and resized cells did not fit with padding, so they are legalized without it"
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  detailed_placement -max_displacement $legalize_displacement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net on a new, moved or resized cell is routed again
set changed_cells 0
set flavour_only 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]} {
    if {[same_pins [lindex [dict get $before $name] 0] [lindex $now 0]]} {
      incr flavour_only
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $marker_nets {
  dict set changed_nets $name $net
}
foreach inst [dict values $moved] {
  set box [$inst getBBox]
  utl::info FLW 111 "[$inst getName] now at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] um"
}
utl::info FLW 100 "$changed_cells cells added, resized or moved; [dict size $changed_nets] nets to route again; $flavour_only cells changed threshold voltage only, their wiring kept"

source $::env(FLOW_DIR)/lib/eco_route.tcl
foreach net [dict values $changed_nets] {
  reroute $net
}
write_db $out/${stage}_repaired.odb
if {[dict size $changed_nets]} {
  route_repaired
} else {
  utl::info FLW 120 "no net changed, so the route is kept as it is and the detailed router does not run"
}
check_antennas -report_file $out/reports/${stage}_antennas.txt
check_placement -verbose
global_connect
require_supplies

write_db $out/$stage.odb
