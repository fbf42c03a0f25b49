# Buffer trees by location in place of the repair's chains.
#
# Under the fanout limit, repair_design buffers a net of spread loads along its Steiner tree, so its far loads sit
# at the end of a chain. In run 018's placement the net of decide in the lookup unit reached its 110 loads
# through chains up to twelve buffers deep, about 400 ps of the worst setup path. A net whose chain is deeper
# than a tree of its loads needs loses its repair buffers here, and its loads are split by location into groups,
# each behind a buffer of its own, level by level, as the clock leaves are.

# repair buffers, by the names that the resizer gives them
proc repair_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
                [regexp {^(.*/)?(load_slew|wire|fanout|split|rebuffer)[0-9]+$} [$inst getName]]}]
}

# The repair buffers below a net, its loads below them, and the depth of the deepest load in buffers.
proc buffered_loads {net depth} {
  set buffers {}
  set loads {}
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[repair_buffer $inst]} {
      lappend buffers $inst
      lassign [buffered_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_buffers below_loads below_depth
      lappend buffers {*}$below_buffers
      lappend loads {*}$below_loads
      set deepest [expr {max($deepest, $below_depth)}]
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads $deepest]
}

# Split items {name x y} by location into groups of at most max_items within max_span (dbu), halving the longer
# side each time.
proc location_groups {items max_items max_span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_items && $dx + $dy <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $max_items $max_span] \
    [location_groups [lrange $sorted $half end] $max_items $max_span]]
}

proc iterm_item {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets driven by a cell other than a repair buffer, with at most max_loads loads and no port among them, whose
# deepest load lies more than slack_levels below a tree of max_group loads a buffer, get a tree by location:
# buffer_cell drives the loads, and upper_cell the levels above, whose groups span up to the whole net.
proc rebuild_chained_nets {buffer_cell upper_cell max_loads max_group max_span_um slack_levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($max_span_um * $dbu)}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [repair_buffer [$driver getInst]]} continue
    lassign [buffered_loads $net 0] buffers loads depth
    if {[llength $buffers] == 0 || [llength $loads] > $max_loads} continue
    set tree_depth [expr {int(ceil(log([llength $loads]) / log($max_group)))}]
    if {$depth <= $tree_depth + $slack_levels} continue
    set ports 0
    foreach buffer $buffers {
      if {[llength [[[$buffer findITerm Y] getNet] getBTerms]]} { set ports 1 }
    }
    if {$ports} continue
    lappend found [list $driver $buffers $depth [llength $loads]]
  }

  set removed 0
  set inserted 0
  set master [[ord::get_db] findMaster $buffer_cell]
  set upper_master [[ord::get_db] findMaster $upper_cell]
  if {$master eq "NULL" || $upper_master eq "NULL"} { utl::error FLW 133 "no master $buffer_cell or $upper_cell" }
  set index 0
  while {[$block findInst "tree_buffer$index"] ne "NULL"} { incr index }
  foreach entry $found {
    lassign $entry driver buffers depth load_count
    set name [[$driver getNet] getName]
    remove_buffers {*}[lmap buffer $buffers { $buffer getName }]
    incr removed [llength $buffers]
    set net [$driver getNet]
    # level by level: the net's loads, then the level's buffers, until one group is left
    set items {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend items [iterm_item $iterm] }
    }
    # The first level groups the loads by count and span; each level above groups the buffers below it by count
    # alone, until the driver takes at most max_group of them.
    set level 0
    while {1} {
      if {$level == 0} {
        set groups [location_groups $items $max_group $max_span]
      } elseif {[llength $items] <= $max_group} {
        break
      } else {
        set groups [location_groups $items $max_group inf]
      }
      if {[llength $groups] == 1} break
      set items {}
      foreach group $groups {
        set x 0
        set y 0
        foreach item $group {
          incr x [lindex $item 1]
          incr y [lindex $item 2]
        }
        set x [expr {double($x) / [llength $group] / $dbu}]
        set y [expr {double($y) / [llength $group] / $dbu}]
        # built through the database, since the timer's names of some pins differ from the database's
        set buffer [odb::dbInst_create $block [expr {$level == 0 ? $master : $upper_master}] "tree_buffer$index"]
        set buffered [odb::dbNet_create $block "tree_net$index"]
        if {$buffer eq "NULL" || $buffered eq "NULL"} { utl::error FLW 131 "no new cell or net tree_buffer$index" }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $buffered
        }
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr index
        lappend items [iterm_item [$buffer findITerm A]]
        incr inserted
      }
      incr level
    }
    utl::info FLW 130 "$name: $load_count loads were [llength $buffers] buffers and up to $depth deep, now $level levels"
  }
  utl::info FLW 132 "[llength $found] chained nets rebuilt as trees: $removed repair buffers removed, $inserted inserted"
}
