source $::env(BLOCK_DIR)/setup.tcl
set corner [string tolower $::env(CLOCK_CORNER)]
set view_corners [list $corner [string toupper $corner]]
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(CLOCK_DB)
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the buffers and inverters between a clock port and its registers, through clock gates
proc clock_buffers {port} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  set seen {}
  set buffers 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master]} continue
      dict set seen [$inst getName] 1
      if {![string match ICG* $master]} { incr buffers }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
  }
  return $buffers
}

# Latency is the late arrival of the rising clock at each register clock pin less that of its edge at the port.
sta::find_timing_cmd 1
set report [open $::env(CLOCK_REPORT) a]
puts $report "$corner [file tail $::env(CLOCK_DB)], parasitics $parasitics, latency from the port to each register clock pin"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set buffers [clock_buffers $port]
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path eq "NULL"} { utl::error FLW 101 "$name reaches [get_full_name $pin] with no arrival" }
      lappend latencies [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
    }
  }
  if {![llength $latencies]} { utl::error FLW 102 "$name clocks no register" }
  set minimum [tcl::mathfunc::min {*}$latencies]
  set maximum [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  if {!$buffers || $maximum <= 0} {
    utl::error FLW 103 "$name has no clock tree: $buffers buffers between $port and [llength $latencies] register clock pins"
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "%-3s %-9s %6d pins %5d buffers  insertion min %7.1f mean %7.1f max %7.1f ps  skew %6.1f ps  worst slew %6.1f ps at %s" \
    $corner $name [llength $latencies] $buffers $minimum $mean $maximum [expr {$maximum - $minimum}] $worst_slew $worst_pin]
  puts $report $line
  utl::info FLW 100 $line
}
close $report
