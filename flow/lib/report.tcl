if {![info exists parasitics]} { set parasitics -placement }
if {$parasitics ne "extracted"} { estimate_parasitics $parasitics }
set reports $out/reports
file mkdir $reports

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 3 \
  > $reports/${stage}_hold.txt
check_setup -verbose > $reports/${stage}_check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/${stage}_electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} { incr cell_count }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set metrics [dict create \
  stage $stage \
  setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] / 1e-9}]] \
  setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]] \
  hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] / 1e-9}]] \
  cells $cell_count \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100.0 * $cell_area / $core_area}]] \
  core_um [format "%.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]
set file [open $reports/${stage}_metrics.txt w]
dict for {key value} $metrics {
  puts $file "$key $value"
  utl::info FLW 40 "$key $value"
}
close $file
