source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(STAGE_DIR)
set stage 4_cts
set_thread_count $::env(THREADS)

# Shift paths are held by case analysis in the functional constraints, so their hold is repaired here in the
# shift mode's own constraints.
read_db $out/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
estimate_parasitics -placement

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_connect
require_supplies

source $::env(FLOW_DIR)/lib/report.tcl
write_db $out/$stage.odb
