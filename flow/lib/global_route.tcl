source $::env(BLOCK_DIR)/setup.tcl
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
pin_access
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/reports/${stage}_congestion.rpt -verbose

# repair on the routed estimate, with the routes kept up to date
estimate_parasitics -global_routing
set_placement_padding -global -left $place_padding -right $place_padding
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_limits
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion_final.rpt
check_placement -verbose
global_connect
require_supplies

set parasitics -global_routing
source $::env(FLOW_DIR)/lib/report.tcl
write_db $out/$stage.odb
