source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# corners: slow for setup, fast for hold, unless a step names its own
if {![info exists view_corners]} { set view_corners {ss SS ff FF} }
define_corners {*}[dict keys $view_corners]
foreach {corner tag} $view_corners {
  foreach vt [concat $timing_vts [expr {[info exists hold_vts] ? $hold_vts : {}}]] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the kit has two dates of some regular-Vt views; sign-off reads the first
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2?????.lib]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
