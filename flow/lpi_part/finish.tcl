# ============================================================================
# finish.tcl : fill, final checks and the final database
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl
source flow/common/report.tcl

read_db $build_dir/route.odb
set block [ord::get_db_block]

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

drt::check_drc -output_file $build_dir/finish_drc.rpt
set channel [open $build_dir/finish_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set antenna_violations [check_antennas -report_file $build_dir/finish_antennas.rpt]

puts "finish: unrouted_nets           [llength $unrouted]"
puts "finish: router_violations       $drc_count"
puts "finish: antenna_violations      $antenna_violations"

# ---------------------------------------------------------------- final database
# Written before extraction, which drops the router's patches.
write_db      $build_dir/finish.odb
write_def     $build_dir/finish.def
write_db      $build_dir/final.odb
write_def     $build_dir/final.def

# The netlist leaves out the fillers and taps, which have no function.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# ---------------------------------------------------------------- extracted timing
read_extracted $build_dir/final.spef
report_stage finish

# ---------------------------------------------------------------- verdict
set faults {}
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
}
if {$drc_count} {
  lappend faults "$drc_count router violations in $build_dir/finish_drc.rpt"
}
if {$antenna_violations} {
  lappend faults "$antenna_violations antenna violations"
}
if {[llength $faults]} {
  error "finish: [join $faults {; }]"
}
