source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/fanout.tcl
set out $::env(STAGE_DIR)
set stage 3_place
set_thread_count $::env(THREADS)

read_db $out/3_1_global_place.odb
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# Ports get buffers; the test inputs are held by case analysis, which buffer_ports passes over.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# insert_buffer crashes while naming its cell here, so these buffers are built by hand at their pins.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach port $held_inputs {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master ${port}_input_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

# Case analysis keeps repair_design off the test inputs' nets, and scan_en reaches every flop, so it is lifted for
# the repair and set again after it.
unset_case_analysis [get_ports $held_inputs]
estimate_parasitics -placement
# Under a fanout limit the repair builds a net of many loads as a tree by region. Without one it buffered a
# broadcast of a thousand loads as a chain along its Steiner tree, fourteen buffers deep (run 013). The limit is
# set here and not in the SDC, so sign-off does not hold the clock tree to it.
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# chains of the repair on nets under the fanout limit become trees by location, and the repair runs again on them
rebuild_chained_nets $tree_buffer $tree_upper_buffer $tree_max_loads $tree_group $tree_span $tree_slack_levels
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $held_inputs]
repair_tie_fanout -separation 2 $tie_low_port
repair_tie_fanout -separation 2 $tie_high_port

# SLVT cells only where a path needs them
unset_dont_use $fast_cells
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_limits
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

source $::env(FLOW_DIR)/lib/report.tcl
write_db $out/$stage.odb
