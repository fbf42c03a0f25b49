source $::env(BLOCK_DIR)/setup.tcl
set out $::env(STAGE_DIR)
set handoff $out/handoff
set view $::env(HANDOFF_VIEW)
file mkdir $handoff

# one corner a session, since with several loaded a timing model takes the slow corner's delays
if {$view ne "abstract"} {
  set view_corners [list $view [string toupper $view]]
}
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $::env(THREADS)
read_db $out/6_final.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design_name.lef
  write_verilog $handoff/$design_name.v

  foreach mode {func shift} sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    read_constraints $sdc
    write_sdc -no_timestamp $handoff/${design_name}_$mode.sdc
  }

  # pin order by edge, for the neighbours' own pin placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == [$die xMin]} {
          set edge west; set along $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east; set along $y
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south; set along $x
        } else {
          set edge north; set along $x
        }
        lappend rows [list $edge $along [$term getName] [[$box getTechLayer] getName] $x $y [$term getIoType]]
      }
    }
  }
  set file [open $handoff/${design_name}_pins.csv w]
  puts $file "edge,position_um,pin,layer,x_um,y_um,direction"
  foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
    lassign $row edge along name layer x y direction
    puts $file [format "%s,%.3f,%s,%s,%.3f,%.3f,%s" $edge $along $name $layer $x $y [string tolower $direction]]
  }
  close $file
} else {
  # The budgets' driving cell is left out, because a timing model adds it to every arc and the parent gives its
  # own drivers.
  proc set_driving_cell {args} {}
  read_constraints $::env(SDC_FILE)
  read_spef $out/6_final.spef
  write_timing_model -library_name ${design_name}_$view $handoff/${design_name}_$view.lib
}
