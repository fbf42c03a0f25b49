source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/lefs.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_verilog $out/1_synth.v
link_design $design_name
read_constraints $::env(SDC_FILE)

scan_replace scan_en

# The core was sized at RTL freeze and is kept for every later netlist, so the utilization is only reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_size core_width core_height
utl::info FLW 10 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $::env(BLOCK_DIR)/floorplan.tcl

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/lib/pdn.tcl

report_design_area
write_db $out/2_floorplan.odb
