# ============================================================================
# finish.tcl : socorro_lpi fill, final checks and final database
# ============================================================================

source flow/socorro_lpi/config.tcl
source flow/common/read.tcl
source flow/socorro_lpi/views.tcl
source flow/common/rc.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl
source flow/socorro_lpi/clock.tcl
source flow/common/figures.tcl

read_db $build_dir/eco.odb
set block [ord::get_db_block]

set scan_enable_free 1
set clock_tree_built 1
read_sdc $sdc_file
clock_branches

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

# Every switching port needs a buffer of its own; hold repair may have made
# it a delay cell.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $constant_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}

set antenna_violations [check_antennas -report_file $build_dir/finish_antennas.rpt]
tool_hook finish_checks

puts "finish: unrouted_nets           [llength $unrouted]"
puts "finish: router_violations       $drc_count"
puts "finish: antenna_violations      $antenna_violations"
puts "finish: ports_without_buffer    [llength $bare]"

# ---------------------------------------------------------------- final database
# Written before extraction, which drops the router's patches.
write_db      $build_dir/finish.odb
write_def     $build_dir/finish.def
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------- extracted timing
read_extracted $build_dir/final.spef
report_clock_balance finish
report_stage finish
report_unconstrained finish
report_supply finish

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
if {[llength $bare]} {
  lappend faults "[llength $bare] ports without a buffer, such as [lrange $bare 0 4]"
}
if {[llength $faults]} {
  error "finish: [join $faults {; }]"
}
