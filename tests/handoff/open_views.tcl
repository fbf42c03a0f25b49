set handoff $::env(HANDOFF_DIR)
set lef_dir $::env(PLATFORM_DIR)/lef
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner [string toupper $::env(HANDOFF_CORNER)]
set design villena_tmu

# abstract, read with the platform only and nothing of the flow's setup
read_lef $lef_dir/asap7_tech_1x_201209.lef
# the netlist holds low, super-low and, from the repair stage's hold step, regular-Vt cells
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set signal_pins 0
set supply_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  } else {
    incr signal_pins
  }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  lappend obstruction_layers [[$box getTechLayer] getName]
}
puts [format "abstract: %s %.3f x %.3f um, %d signal pins, supply pins on %s, obstructions on %s" $design \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins \
  [lsort -unique $supply_layers] [lsort -unique $obstruction_layers]]

# timing model, beside the kit's own views of the same corner
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2?????.lib]] 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $handoff/${design}_[string tolower $corner].lib
set model [get_lib_cells */$design]
if {[llength $model] != 1} {
  error "the timing model has no cell $design"
}
puts "timing model: [get_full_name $model], [llength [get_lib_pins -of_objects $model]] pins"

# netlist, constraints and parasitics
read_verilog $handoff/$design.v
link_design $design
read_sdc $handoff/${design}_func.sdc
read_spef $handoff/${design}_[string tolower $corner].spef
puts "netlist: [llength [get_cells *]] top-level cells, [llength [get_ports *]] ports"
report_checks -path_delay max -group_path_count 1 -digits 3
report_wns -digits 3
report_tns -digits 3
