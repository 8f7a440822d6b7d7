# ============================================================================
# views.tcl : abstract and one corner's timing view
# ============================================================================

# VIEW is lef for the abstract, or ss, tt or ff for the timing view and
# parasitics of that corner, each written in a session of its own.
set view $::env(VIEW)
set corner [dict get {lef slow ss slow tt typical ff fast} $view]
set corners [list $corner]

source flow/lpi_part/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl
source flow/common/report.tcl

read_db $build_dir/final.odb
file mkdir $build_dir/views

# ---------------------------------------------------------------- abstract
# Every layer the partition uses is blocked over the whole outline except at
# the pins, since the top routes only above M6 there.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
} else {

  # -------------------------------------------------------------- constraints
  # timing_view keeps set_driving_cell out of lpi_common.sdc. A driving cell
  # on clk would count its delay into every arc of the view, and the top
  # would then read hold from the view some 23 ps better than flat timing.
  # The view is written in functional mode with the routed wires.
  set timing_view      1
  set clock_tree_built 1
  read_sdc $sdc_file

  set driven {}
  foreach port [all_inputs] {
    if {[get_property $port slew_max] > 0.0} {
      lappend driven [get_name $port]
    }
  }
  if {[llength $driven]} {
    error "views: [llength $driven] inputs have a driving cell, such as [lrange $driven 0 4]"
  }

  # -------------------------------------------------------------- timing view
  # The corner's parasitics are handed off beside the view. The platform has
  # one set of extraction rules, so the three files hold the same wires.
  read_extracted $build_dir/views/${design}_$view.spef
  report_stage view_$view

  write_timing_model \
    -corner       $corner \
    -library_name ${design}_$view \
    -cell_name    $design \
    $build_dir/views/${design}_$view.lib
}
