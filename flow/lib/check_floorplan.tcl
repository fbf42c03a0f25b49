source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(CHECK_DB)
# The finished layout is routed; a placed one must not be yet.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set check [expr {$routed ? "check-final" : "check-floorplan"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc fail {id message} {
  utl::warn FLW $id $message
  incr ::failures
}
proc um {value} { return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }

# Cells with supply pins only, such as taps, fillers and decaps, count neither as area nor as cells.
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend cells $inst; break }
    }
  }
  return $cells
}
proc utilization {block} {
  set area 0.0
  foreach inst [logic_cells $block] {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# utilization at the floorplan, from its own database
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set utilization [utilization [[$floorplan getChip] getBlock]]
lassign $core_size core_width core_height
if {[$core dx] != round($core_width * $dbu) || [$core dy] != round($core_height * $dbu)} {
  fail 60 "core of [um [$core dx]] x [um [$core dy]] um, not the outline fixed at RTL freeze ($core_width x $core_height um)"
}
puts [format "$check: utilization at the floorplan %.1f%%" [expr {100 * $utilization}]]
puts [format "$check: utilization %.1f%%" [expr {100 * [utilization $block]}]]

# SLVT share of the cells, against the specification's limit
set fast_cell_limit 0.28
set cells [logic_cells $block]
set fast 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr fast }
}
set share [expr {double($fast) / [llength $cells]}]
if {$share > $fast_cell_limit} {
  fail 66 [format "%.1f%% of the cells are SLVT, over %.0f%%" [expr {100 * $share}] [expr {100 * $fast_cell_limit}]]
}
puts [format "$check: SLVT share %.1f%%, %d of %d cells, limit %.0f%%" [expr {100 * $share}] $fast [llength $cells] \
  [expr {100 * $fast_cell_limit}]]

# macros: one column of tiles at the east edge, pins facing the channel, on the grids, with their keep-outs
set site [[lindex [$block getRows] 0] getSite]
set halo [expr {round($macro_halo * $dbu)}]
set macros [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {[llength $macros] != 8} { fail 61 "[llength $macros] macros, not 8" }
set rows {}
foreach inst $macros { dict lappend rows [[$inst getBBox] yMin] $inst }
dict for {y pair} $rows {
  if {[llength $pair] != 2} { fail 61 "[llength $pair] macros in the tile at y [um $y]"; continue }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail 61 "tile at y [um $y]: [$west getName] is [$west getOrient] and [$east getName] is [$east getOrient], not MY and R0"
  }
  set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$channel < round($macro_channel * $dbu) - [$site getWidth]} { fail 61 "tile at y [um $y]: channel of [um $channel] um" }
  if {[$core xMax] - [[$east getBBox] xMax] >= [$site getWidth]} { fail 61 "tile at y [um $y] is off the east edge" }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]
      || [$box yMin] % round($macro_grid * $dbu)} {
    fail 61 "[$inst getName] is off the placement grid at ([um [$box xMin]], [um [$box yMin]])"
  }
  if {![$inst isFixed]} { fail 61 "[$inst getName] is not fixed" }
  set keepout [$inst getHalo]
  if {$keepout eq "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo || [$keepout xMax] < $halo || [$keepout yMax] < $halo} {
    fail 63 "[$inst getName] has no halo of $macro_halo um"
  }
}
set column_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set column_top [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
foreach clearance [list [expr {$column_bottom - $halo - [$core yMin]}] [expr {[$core yMax] - $column_top - $halo}]] {
  if {$clearance < round($macro_rows_clear * $dbu)} { fail 63 "only [um $clearance] um of rows beside the macro column" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail 63 "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
puts "$check: macros [llength $macros] in [dict size $rows] tiles, MY on the west and R0 on the east of each"

# pins on their edges and layers
set placed_pins 0
foreach {side layer pattern} $pin_sides {
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr placed_pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [switch $side {
          west { expr {[$box xMin] == [$die xMin]} }
          east { expr {[$box xMax] == [$die xMax]} }
          south { expr {[$box yMin] == [$die yMin]} }
          north { expr {[$box yMax] == [$die yMax]} }
        }]
        if {!$edge || [[$box getTechLayer] getName] ne $layer} {
          fail 62 "[$bterm getName] is on [[$box getTechLayer] getName] at ([um [$box xMin]], [um [$box yMin]]), not on the $side edge on $layer"
        }
      }
    }
  }
}
set signal_pins [llength [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : 1} }]]
if {$placed_pins != $signal_pins} { fail 62 "[expr {$signal_pins - $placed_pins}] signal pins have no side" }
set sides {}
foreach {side layer pattern} $pin_sides { dict lappend sides "$side $layer" $pattern }
puts "$check: pins $placed_pins of $signal_pins on their sides: [join [lmap {side patterns} $sides { join [list $side {*}$patterns] }] {; }]"

# layers: signal pins up to the top routing layer, supply pins and mesh on M8 and M9 only
set top_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne $supply_pin_layer)} {
        fail 65 "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set routed_nets 0
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {!$routed} { fail 65 "signal net [$net getName] is already routed"; continue }
  incr routed_nets
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    dict set signal_layers [$layer getName] 1
    if {[$layer getRoutingLevel] > $top_level} { fail 65 "signal net [$net getName] is routed on [$layer getName]"; break }
  }
}
if {$routed && !$routed_nets} { fail 65 "no signal net is routed" }
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set mesh [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $mesh $layer]} { fail 65 "no supply mesh on $layer" }
}
set signal_wiring "signal wiring on [join [lsort -dictionary [dict keys $signal_layers]] {, }] in $routed_nets nets"
if {!$routed} { set signal_wiring "no signal wiring" }
puts "$check: layers: $signal_wiring, supply pins on $supply_pin_layer,\
  supply wiring on [join [lsort -dictionary [dict keys $mesh]] {, }]"

# scan chains: scan_in[N] through SI and QN to scan_out[N], every scan flop once, ring_clk registers on the last chain
set ring_cells {}
set frontier [list [[$block findBTerm $scan_last_chain_port] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $ring_cells [$inst getName]]} continue
    dict set ring_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend frontier [$output getNet]
      }
    }
  }
}
# what a net reaches through buffers and hold buffers: output ports and scan inputs
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found port [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found scan $inst
    }
  }
  return $found
}

set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set reached [sinks $net]
    set next [lmap {kind object} $reached { expr {$kind eq "scan" ? $object : [continue]} }]
    if {[llength $next] != 1} break
    if {[dict exists $chained [$next getName]]} { fail 64 "[$next getName] is on two chains"; break }
    dict set chained [$next getName] $chain
    if {($chain == $scan_chains - 1) != [dict exists $ring_cells [$next getName]]} {
      fail 64 "[$next getName] is on chain $chain with the wrong clock"
    }
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if {[llength $next] > 1} { fail 64 "chain $chain forks after $length flops" }
  if {[lsearch -exact $reached "scan_out\[$chain\]"] < 0} { fail 64 "chain $chain does not end on scan_out\[$chain\]" }
  if {$length == 0} { fail 64 "chain $chain is empty" }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] && ![dict exists $chained [$inst getName]]} { fail 64 "[$inst getName] is on no chain" }
  if {[regexp {^DFF[HL]Q} $master]} { fail 64 "[$inst getName] is a plain flop" }
}

puts "$check: scan [dict size $chained] flops on $scan_chains chains"

if {$failures} {
  utl::error FLW 69 "$failures $check checks failed"
}
