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
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets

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
  $iterm connect $best
  utl::info FLW 71 [format "%s/clk on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
