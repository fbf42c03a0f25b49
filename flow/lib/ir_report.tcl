lassign $argv ir_dir report_file

set report [open $report_file w]
puts $report "static IR drop from the sign-off run's analysis in $ir_dir, workload power with 1.5 mW a macro"
foreach net {VDD VSS} {
  set log_file $ir_dir/$net.log
  set csv_file $ir_dir/$net.voltage.csv
  foreach file [list $log_file $csv_file] {
    if {![file exists $file]} {
      puts stderr "ir_report: $file is missing; run make signoff first"
      exit 1
    }
  }
  set log [open $log_file]
  set text [read $log]
  close $log
  foreach {key pattern} {power {Total power\s*:\s*(\S+)} supply {Supply voltage\s*:\s*(\S+)}
                         drop {Worstcase IR drop\s*:\s*(\S+)} percent {Percentage drop\s*:\s*(\S+)}} {
    if {![regexp $pattern $text -> value]} {
      puts stderr "ir_report: no '$key' line in $log_file"
      exit 1
    }
    set $key $value
  }

  # VDD is worst at its lowest node, VSS at its highest
  set csv [open $csv_file]
  gets $csv
  set worst ""
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$worst eq "" || ($net eq "VDD" && $volts < [lindex $worst 4]) || ($net eq "VSS" && $volts > [lindex $worst 4])} {
      set worst [list $inst $layer $x $y $volts]
    }
  }
  close $csv
  if {$worst eq ""} {
    puts stderr "ir_report: $csv_file holds no node"
    exit 1
  }
  lassign $worst inst layer x y volts
  puts $report [format "%s  power %s W  supply %s V  worst drop %s V (%s%%)  at x %s y %s um on %s, %s, node %s V" \
    $net $power $supply $drop $percent $x $y $layer $inst $volts]
}
close $report
