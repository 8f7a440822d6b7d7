# ============================================================================
# block_views.tcl : abstract and one corner's timing view of the top
# ============================================================================

# VIEW is lef for the abstract, or ss, tt or ff for the timing view and
# parasitics of that corner. Each corner is written in a session of its own,
# because with several corners loaded every view takes the slow corner's
# clock-to-output delays.
set view $::env(VIEW)
set corner [dict get {lef slow ss slow tt typical ff fast} $view]
set corners [list $corner]

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl
source flow/common/report.tcl

# ---------------------------------------------------------------- partition views
# The partition's view of the same corner; flow/socorro_lpi/views.tcl reads
# the slow and fast views together and cannot serve a session of one corner.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
read_lef $partition_views/$partition_master.lef
if {$view ne "lef"} {
  read_liberty -corner $corner $partition_views/${partition_master}_$view.lib
}

read_db $build_dir/final.odb
file mkdir $build_dir/views

# ---------------------------------------------------------------- abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
} else {

  # -------------------------------------------------------------- constraints
  # timing_view keeps set_driving_cell out of lpi_common.sdc. A driving cell
  # on clk would count its delay into every arc of the view, and a reader of
  # the view would see hold some 23 ps better than flat timing does.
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
