# ============================================================================
# views.tcl : abstract and one corner's timing view
# ============================================================================

# VIEW is lef for the abstract, or ss, tt or ff for the timing view of that
# corner, each written in a session of its own.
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

  # -------------------------------------------------------------- timing view
  # The view is written without a driving cell on the ports, which would
  # count in every arc, and in functional mode with the routed wires.
  set timing_view      1
  set clock_tree_built 1
  read_sdc $sdc_file
  read_extracted $build_dir/view_$view.spef
  report_stage view_$view

  write_timing_model \
    -corner       $corner \
    -library_name ${design}_$view \
    -cell_name    $design \
    $build_dir/views/${design}_$view.lib
}
