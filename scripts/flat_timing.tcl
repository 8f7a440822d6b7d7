# ============================================================================
# flat_timing.tcl : flat timing of top and partitions, one corner
# ============================================================================

set top_design      socorro_lpi
set partition_cell  lpi_part
set top_netlist     $::env(FLAT_TOP_NETLIST)
set part_netlist    $::env(FLAT_PART_NETLIST)
set sdc_file        $::env(FLAT_SDC)
set corner          $::env(FLAT_CORNER)
set result_file     $::env(FLAT_RESULT)
set top_spef        [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set part_spef       [expr {[info exists ::env(FLAT_PART_SPEF)] ? $::env(FLAT_PART_SPEF) : ""}]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM

# ---------------------------------------------------------------- libraries
# One corner a session: slow takes SS cells, fast FF. The SRAMs have a typical
# view only, which both corners take.
set process [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------- netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design $top_design

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition_cell} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] == 0} {
  error "flat_timing: no instance of $partition_cell in $top_design"
}
puts "flat_timing: partitions [lsort $partitions]"

# ---------------------------------------------------------------- parasitics
# Each partition instance takes the partition's own SPEF under its path; the
# top's SPEF covers the top's nets, the partition pins included.
set parasitics none
if {$top_spef ne "" || $part_spef ne ""} {
  read_spef $top_spef
  foreach instance [lsort $partitions] {
    read_spef -path $instance $part_spef
  }
  set parasitics extracted
  report_parasitic_annotation
}

# ---------------------------------------------------------------- constraints
# With parasitics the layout has its clock tree, which the SDC then propagates.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $sdc_file

# ---------------------------------------------------------------- report
set setup_wns [format %.2f [worst_slack -max]]
set setup_tns [format %.2f [total_negative_slack -max]]
set hold_wns  [format %.2f [worst_slack -min]]
set hold_tns  [format %.2f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 2
report_checks -path_delay min -fields {slew cap fanout} -digits 2

set result [open $result_file w]
puts $result [list $setup_wns $setup_tns $hold_wns $hold_tns $parasitics [llength $partitions]]
close $result
puts "flat_timing: setup $setup_wns tns $setup_tns hold $hold_wns tns $hold_tns ($parasitics parasitics)"
