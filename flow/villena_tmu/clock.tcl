set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would put the macros on a tree of their own, clocked well before the flops that read them.
# Their clock pins are taken off the net here and hung on the nearest leaf of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets -dont_use_dummy_load

# The tree builder clusters only nets of many sinks, so below each segment gate its last level drives 9 to 14
# flops spread over up to 100 um (run 010: 415 ps at TT). Every net that drives register clock pins is split
# here by location into groups of a few close sinks, each behind a buffer of its own. Every register then sits
# one buffer below the tree's last level, so the split adds no skew between nets.
proc clock_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]}]
}
proc sink_groups {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $dx + $dy <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [sink_groups [lrange $sorted $half end] $max_sinks $max_span]]
}

set split_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[clock_sink $iterm]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![regexp {^(BUF|CKINV|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set groups [sink_groups $sinks $clock_leaf_sinks [expr {$clock_leaf_span * $dbu}]]
  incr split_nets
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set leaf [odb::dbNet_create $block "[$net getName]_leaf$index"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] "[$net getName]_leafbuf$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr leaf_buffers
  }
}
utl::info FLW 72 "$split_nets clock nets split by location into $leaf_buffers leaf buffers"

# leaf nets: driven by a tree buffer and loaded by flop clock pins
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*_$root* [$net getName]]} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net {*}[pin_location $driver]]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 70 "the clock tree of $root has no leaf nets"
  }
  return $leaves
}

set macro_index 0
foreach {iterm root} $macro_clock_pins {
  set leaves [leaf_nets [$root getName]]
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # A macro clock pin loads 25 fF, as much as 40 register clock pins, so a leaf that took one slewed 80 ps at TT
  # (run 011). The macro gets a leaf buffer of its own on the tree net above that leaf, one buffer below the tree
  # like the registers.
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} { set parent [[[$leaf_iterm getInst] findITerm A] getNet] }
  }
  set macro_net [odb::dbNet_create $block "[$parent getName]_macro$macro_index"]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] \
    "[$parent getName]_macrobuf$macro_index"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_index
  utl::info FLW 71 [format "%s/clk behind %s on %s, %.1f um from the nearest leaf buffer" [[$iterm getInst] getName] \
    [$buffer getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}
