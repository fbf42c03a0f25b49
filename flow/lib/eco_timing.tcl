# Setup repair by threshold voltage alone: the cells on the worst setup paths change to their super-low-Vt flavour,
# which has the same footprint and pin shapes, so the routed wiring stays as it is. The resizer's own Vt move could
# not be used on the routed database here: in OpenROAD 26Q2 its first swap stops the session with a segmentation
# fault inside the global router's callback (probes on run 015's final database, with and without placement
# estimates loaded before the extracted parasitics).
# Each round takes up to eco_vt_paths endpoints under eco_vt_margin, worst first, one path each, and swaps every cell
# of the low-Vt flavour on them. It stops when no such path is left, a round swaps nothing, or the super-low-Vt cells
# would pass eco_vt_share of all cells.
proc vt_flavour_cells {} {
  set all 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_* $master]} continue
    incr all
    if {[string match *_ASAP7_75t_SL $master]} { incr fast }
  }
  return [list $fast $all]
}

proc swap_vt_on_paths {} {
  global eco_vt_rounds eco_vt_paths eco_vt_share eco_vt_margin
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [vt_flavour_cells] fast all
  set limit [expr {int($eco_vt_share * $all)}]
  set total 0
  for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $eco_vt_paths -endpoint_path_count 1 \
      -slack_max $eco_vt_margin -sort_by_slack]
    if {![llength $paths]} break
    set swapped 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
        if {[string match clkbuf* [$inst getName]] || [string match clknet* [$inst getName]]} continue
        if {[$db findMaster ${stem}SL] eq "NULL"} continue
        if {$fast >= $limit} {
          utl::warn FLW 113 "super-low-Vt cells reached $fast of $all, the stage's share of [expr {100.0 * $eco_vt_share}]%"
          return $total
        }
        replace_cell [$inst getName] ${stem}SL
        incr swapped
        incr fast
      }
    }
    incr total $swapped
    utl::info FLW 112 "Vt round $round: [llength $paths] paths under the margin, $swapped cells swapped, worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, $fast of $all cells super-low-Vt"
    if {!$swapped} break
  }
  return $total
}

# The resizer's hold repair can leave endpoints that it cannot mend within its margin (RSZ-0064). Each one left
# below zero, at any corner, gets a buffer of its own right in front of its pin, where its setup slack allows one,
# a round at a time for eco_hold_rounds rounds.
proc mend_hold {} {
  global eco_hold_buffer eco_hold_rounds eco_hold_setup_room
  set total 0
  for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $paths]} break
    set inserted 0
    set skipped 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $eco_hold_setup_room} {
        incr skipped
        continue
      }
      set name [get_full_name $pin]
      incr total
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco_hold_$total -net_name eco_hold_net_$total
      incr inserted
    }
    utl::info FLW 115 "hold round $round: [llength $paths] endpoints below zero, $inserted buffers inserted, $skipped left for want of setup slack"
    if {!$inserted} break
  }
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0]
  utl::info FLW 116 "[llength $paths] hold endpoints below zero after the mending"
  return $total
}

# Hold repair by threshold voltage: the cells on the data path of each endpoint whose hold slack, at any corner, lies
# below eco_hold_vt_margin change to the next slower flavour of the same footprint and pin shapes (SL to L, L to R),
# so that the routed wiring stays as it is. A cell changes only while its setup slack, the worst over its pins,
# is above eco_hold_vt_setup_room. Clock gates, the clock tree and the capturing register keep their flavour; the
# launching register changes only if its cell matches eco_hold_vt_registers, since a scan input fed straight from
# the previous register of its chain has no other cell to slow. A round takes every such endpoint, worst first, one
# path each; the step stops when no endpoint is left, a round changes nothing, or after eco_hold_vt_rounds rounds.
proc hold_path_cells {path} {
  global eco_hold_vt_registers
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} {
      set launching 0
      foreach pattern $eco_hold_vt_registers {
        if {[llength $cells] == 0 && [string match $pattern $master]} { set launching 1 }
      }
      if {!$launching} continue
    }
    if {[string match clkbuf* $name] || [string match clknet* $name] || [string match delaybuf* $name] ||
        [string match *leafbuf* $name] || [string match *macrobuf* $name]} continue
    lappend cells $inst
  }
  return $cells
}

proc cell_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pins [get_pins -quiet [$iterm getName]]
    if {![llength $pins]} continue
    set slack [get_property $pins slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap_vt_for_hold {} {
  global eco_hold_vt_rounds eco_hold_vt_margin eco_hold_vt_setup_room
  set db [ord::get_db]
  set slower {SL L L R}
  set total 0
  for {set round 1} {$round <= $eco_hold_vt_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $eco_hold_vt_margin -sort_by_slack]
    if {![llength $paths]} break
    set swapped 0
    set no_room 0
    set done [dict create]
    # The paths' cells are all read before any other query of the timer, and changed after: a setup slack or a
    # change drops the paths that the timer found, and reading a dropped path stops the session (seen on run
    # 019's repair database).
    set path_cells {}
    foreach path $paths {
      foreach inst [hold_path_cells $path] {
        set name [$inst getName]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        lappend path_cells $inst
      }
    }
    set paths [llength $paths]
    set chosen {}
    foreach inst $path_cells {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      set target [dict get $slower $flavour]
      if {[$db findMaster $stem$target] eq "NULL"} continue
      if {[cell_setup_slack $inst] <= $eco_hold_vt_setup_room} {
        incr no_room
        continue
      }
      lappend chosen [list [$inst getName] $stem$target]
    }
    foreach entry $chosen {
      replace_cell {*}$entry
      incr swapped
    }
    incr total $swapped
    set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    utl::info FLW 122 "hold Vt round $round: $paths endpoints under the margin, $swapped cells slowed, $no_room without setup room, $left endpoints below zero after it, worst hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
    if {!$swapped} break
  }
  return $total
}
