source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $out/2_floorplan.odb
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set placement_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
if {$place_routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

scan_stitch $scan_chains $scan_last_chain_clock $scan_out_buffer
require_constrained

# legal already, so that the checks can judge this result before the repairs
detailed_placement
global_connect
require_supplies

write_db $out/3_1_global_place.odb
