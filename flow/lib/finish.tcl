source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(STAGE_DIR)
set stage 6_final
set_thread_count $::env(THREADS)

read_db $out/5_3_eco.odb
# The hold step's regular-Vt cells need fillers of their own implant beside them (DPL-0050 without).
foreach vt $hold_vts {
  foreach filler {FILLER FILLERxp5} {
    if {[[ord::get_db] findMaster ${filler}_ASAP7_75t_$vt] ne "NULL"} {
      lappend fill_cells ${filler}_ASAP7_75t_$vt
    }
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies

# written before extraction, which drops the router's patches
write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog $out/$stage.v

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} {
  utl::warn FLW 90 "no signal net is routed, so no parasitics are extracted and the report uses the placement's"
  set parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$stage.spef
  foreach corner [dict keys $view_corners] {
    read_spef -corner $corner $out/$stage.spef
  }
  set parasitics extracted
}
source $::env(FLOW_DIR)/lib/report.tcl
