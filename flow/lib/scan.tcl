proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}$suffix
  }
  return ""
}

# Swap each plain flop for its scan twin. odb refuses swapMaster across pin counts, so the flop is rebuilt.
proc scan_replace {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SE] connect $enable
    incr count
  }
  utl::info FLW 1 "scan_replace: $count flops swapped for scan flops"
  return $count
}

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend cells $inst }
  }
  return $cells
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a chain up the west half of its strip and back down the east half, so it starts and ends near the south edge.
proc chain_order {cells} {
  set placed {}
  foreach inst $cells { lappend placed [list $inst {*}[inst_center $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

proc connect_new_net {block name iterms} {
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms { $iterm connect $net }
  return $net
}

# Drive a scan output port from a buffer on the chain's last flop, dropping whatever tied it before.
proc drive_scan_out {block port source_net buffer_master} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } }
    if {[llength [$old getITerms]] == [llength $drivers]} {
      odb::dbNet_destroy $old
      foreach inst $drivers { odb::dbInst_destroy $inst }
    }
  }
  set name "scan_out_buffer_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $source_net
  set out [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $out
  $bterm connect $out
  set box [[lindex [$source_net getITerms] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch the scan flops into chains by location: the last chain takes the flops of special_clock, the others split
# the rest into strips from west to east. Each chain runs from scan_in[N] to scan_out[N].
proc scan_stitch {chains special_clock buffer_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_name]

  set special {}
  foreach inst [all_registers -clock $special_clock] { dict set special [sta::sta_to_db_inst $inst] 1 }
  set main {}
  set last {}
  foreach inst [scan_cells] {
    if {[dict exists $special $inst]} { lappend last $inst } else { lappend main $inst }
  }

  set by_x [lsort -integer -index 1 [lmap inst $main { list $inst {*}[inst_center $inst] }]]
  set strips [expr {$chains - 1}]
  set groups {}
  for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $strips}]
    set end [expr {($chain + 1) * [llength $by_x] / $strips - 1}]
    lappend groups [lmap entry [lrange $by_x $first $end] { lindex $entry 0 }]
  }
  lappend groups $last

  set chain 0
  foreach group $groups {
    set cells [chain_order $group]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $cells {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [connect_new_net $block "[$inst getName]_scan_out" [list [$inst findITerm QN]]]
      }
    }
    drive_scan_out $block "scan_out\[$chain\]" $previous $buffer_master
    utl::info FLW 2 "scan chain $chain: [llength $cells] flops"
    incr chain
  }
}

# Loads of a net, through any buffers that repair added on it.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a chain from its scan input port to its output buffer, in shift order.
proc chain_cells {block port} {
  set net [[$block findBTerm $port] getNet]
  set cells {}
  while {1} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} { return [list $cells $iterm] }
    }
    if {[llength $next] != 1} { utl::error FLW 4 "chain from $port forks or ends after [llength $cells] flops" }
    lappend cells [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# After the clock tree, each chain visits the flops of one clock net together, so that a shift from one flop to the
# next rarely crosses a skew. Where it does cross, from one leaf net to the next, the hold check sees the skew of the
# two leaves, and at the tree stage of run 018 the 7,342 crossings took all 8,797 hold buffers on scan inputs
# while the 20,247 shifts within a leaf took none. So with band set (ps), the chain visits its groups band by band
# of clock arrival (the slow corner's, as the session gives it), latest band first, and within a band in the order
# of their mean position along the chain, forward and back by turns, so that a crossing between bands goes to an
# earlier clock and one within a band crosses less than a band. With band 0, groups keep the order of their mean
# position along the chain. In run 019 (bands of 15 ps, with the delay cells for hold) the 7,340 crossings still
# took 5,029 hold cells: the hold check adds the clock uncertainty and the repair its margin to the skew, so a
# crossing with less than about 2 ps of skew to spare at FF, which a band still allows, takes a cell.
# A buffer that the new order leaves without loads stays in place (eight in trial 014). Destroyed through the
# database, such buffers left the timer a stale pin, and the repair after the tree stopped on it (ORD-2018).
proc scan_reorder {chains {band 0}} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [chain_cells $block "scan_in\[$chain\]"] cells out
    if {[llength $cells] == 0} { utl::error FLW 3 "scan chain $chain has no flops" }

    set groups {}
    set index 0
    foreach inst $cells {
      set clock [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $clock [list $inst $index]
      incr index
    }
    set ranked {}
    dict for {clock members} $groups {
      set sum 0
      set arrival 0.0
      foreach member $members {
        incr sum [lindex $member 1]
        if {$band > 0} {
          set arrival [expr {$arrival + [get_property [get_pins [[lindex $member 0] getName]/CLK] arrival_max_rise]}]
        }
      }
      lappend ranked [list [expr {double($sum) / [llength $members]}] [lmap member $members { lindex $member 0 }] \
        [expr {$arrival / [llength $members]}]]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$band > 0} {
      set latest [tcl::mathfunc::max {*}[lmap group $ranked { lindex $group 2 }]]
      set bands {}
      foreach group $ranked {
        dict lappend bands [expr {int(($latest - [lindex $group 2]) / $band)}] $group
      }
      set ranked {}
      set turn 0
      foreach key [lsort -integer [dict keys $bands]] {
        set members [dict get $bands $key]
        if {$turn % 2} { set members [lreverse $members] }
        lappend ranked {*}$members
        incr turn
      }
    }
    set order {}
    foreach group $ranked { lappend order {*}[lindex $group 1] }

    set previous [[[lindex $cells 0] findITerm SI] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $out disconnect
    $out connect $previous
    utl::info FLW 5 "scan chain $chain: [llength $order] flops in [dict size $groups] clock groups[expr {$band > 0 ? " and [dict size $bands] bands of $band ps" : ""}]"
  }
}
