source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
set out $::env(STAGE_DIR)
set stage 4_1_cts
set_thread_count $::env(THREADS)

read_db $out/3_place.odb
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

source $::env(BLOCK_DIR)/clock.tcl
# The rows are full to the placer's density, so the cells added from here on are legalized without padding.
proc unpad_new_cells {} {
  set_placement_padding -global -left $::place_padding -right $::place_padding
  set added [get_cells -quiet {clkbuf_* *_leafbuf* *_macrobuf* hold* load_slew* rebuffer* split* wire* gate_clone*}]
  if {[llength $added]} {
    set_placement_padding -instances $added -left 0 -right 0
  }
}
unpad_new_cells
detailed_placement -max_displacement $legalize_displacement

# constraints again, now with the tree's latencies
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
# the chains' order needs the tree's arrivals
scan_reorder $scan_chains $scan_latency_band
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $out/reports/${stage}_latency.txt

# The reordered chains and the tree leave new long wires: run 009 had 631 slew misses here against 8 placed.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

unset_dont_use $fast_cells
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_limits
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
# After the hold repair the bottom-left corner's rows cannot take the new cells even unpadded (run 011), so the
# last legalization lets every cell close up to its neighbours.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

source $::env(FLOW_DIR)/lib/report.tcl
write_db $out/$stage.odb
