source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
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

# the repair steps that eco_repair names (design, setup, hold), in that order
if {"design" in $eco_repair} {
  repair_design
}
if {"setup" in $eco_repair} {
  repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_limits {*}$eco_moves
}
if {"hold" in $eco_repair} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$eco_moves
}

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
  if {[dict exists $before $name] && [same_pins [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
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
utl::info FLW 100 "$changed_cells cells added, resized or moved; [dict size $changed_nets] nets to route again; $flavour_only cells changed threshold voltage only, their wiring kept"

source $::env(FLOW_DIR)/lib/eco_route.tcl
foreach net [dict values $changed_nets] {
  reroute $net
}
write_db $out/${stage}_repaired.odb
route_repaired
check_antennas -report_file $out/reports/${stage}_antennas.txt
check_placement -verbose
global_connect
require_supplies

write_db $out/$stage.odb
