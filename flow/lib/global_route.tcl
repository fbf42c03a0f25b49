source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(STAGE_DIR)
set stage 5_1_grt
set_thread_count $::env(THREADS)

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
unset_dont_use $fast_cells

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router drops the tree's non-default rules one net at a time, each after a whole round of overflow
# iterations (run 011: a second round of 15 began after 28 minutes for one net), so they are dropped here at once.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 80 "non-default rules dropped on $ndr_nets clock nets"

pin_access
# The segment array overflows global routing at this size, so the route goes on with its overflow reported, to
# carry the layout through detailed routing and sign-off, where the overflow comes back as shorts.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $out/reports/${stage}_congestion.rpt -verbose

# Repair on the global route's parasitics, in the steps that route_repair names: slews and loads (design), since
# a placed estimate misses the detours, then setup on the worst share of endpoints, then hold. The moved and new
# cells are routed again incrementally.
if {[llength $route_repair] > 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {"design" in $route_repair} {
    repair_design
  }
  if {"setup" in $route_repair} {
    repair_timing -setup -setup_margin $setup_margin {*}$route_repair_limits
  }
  if {"hold" in $route_repair} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/${stage}_congestion_after_repair.rpt
}
check_placement -verbose
global_connect
require_supplies

set parasitics -global_routing
source $::env(FLOW_DIR)/lib/report.tcl
write_db $out/$stage.odb
write_guides $out/$stage.guide
