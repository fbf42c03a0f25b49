source $::env(BLOCK_DIR)/setup.tcl
set out $::env(SCAN_DIR)
set_thread_count $::env(THREADS)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
file mkdir $out

# what a net reaches through buffers and inverters: output ports and scan inputs, each with its inversion
proc scan_sinks {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list scan $inst $inverted]
    }
  }
  return $found
}

# Shift timing in quarter periods: rising edges at 2 mod 4, falling edges at 0 mod 4, and the bench drives scan_in
# and samples scan_out at 1 mod 4. A falling-edge flop after a rising-edge one takes its bit half a period later, so a
# chain's latency in periods is counted from the edges, not from its length.
proc next_quarter {time phase} {
  incr time
  while {$time % 4 != $phase} { incr time }
  return $time
}

set chained {}
set table [open $out/chains.txt w]
set order [open $out/order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set length 0
  set time 1
  while {1} {
    set reached [scan_sinks $net $inverted]
    set next [lmap entry $reached { expr {[lindex $entry 0] eq "scan" ? $entry : [continue]} }]
    if {[llength $next] != 1} break
    lassign [lindex $next 0] kind inst inverted
    if {[dict exists $chained [$inst getName]]} {
      utl::error FLW 81 "[$inst getName] is reached again on chain $chain"
    }
    dict set chained [$inst getName] $chain
    set time [next_quarter $time [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 2}]]
    set inverted [expr {!$inverted}]
    set net [[$inst findITerm QN] getNet]
    incr length
    puts $order "$chain $length [$inst getName]"
    if {$net eq "NULL"} {
      utl::error FLW 82 "chain $chain stops at [$inst getName], whose QN is unconnected"
    }
  }
  if {[llength $next] > 1} {
    utl::error FLW 82 "chain $chain forks after $length flops"
  }
  set ends [lmap entry $reached { expr {[lindex $entry 1] eq "scan_out\[$chain\]" ? $entry : [continue]} }]
  if {[llength $ends] != 1} {
    utl::error FLW 82 "chain $chain reaches no scan flop and not scan_out\[$chain\] after $length flops"
  }
  if {$length == 0} {
    utl::error FLW 82 "chain $chain is empty"
  }
  set inverted [lindex $ends 0 2]
  set latency [expr {([next_quarter $time 1] - 1) / 4}]
  puts $table "$chain $length $latency $inverted"
  utl::info FLW 80 "scan chain $chain: $length flops, shift latency $latency periods, [expr {$inverted ? "inverting" : "not inverting"}]"
}
close $table
close $order

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { incr flops }
}
if {$flops != [dict size $chained]} {
  utl::error FLW 83 "[expr {$flops - [dict size $chained]}] of $flops scan flops are on no chain"
}

# cells with supply pins only, such as taps and fillers, are left out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
