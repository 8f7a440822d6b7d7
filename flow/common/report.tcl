# ============================================================================
# report.tcl : timing, area and threshold figures of a stage
# ============================================================================

# Writes build_dir/STAGE_report.txt and prints its summary lines. The plain
# slack lines are the worst over all corners, the others those of each corner;
# hold before the clock tree is shown for reference only.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set file  $::build_dir/${stage}_report.txt

  # cell area, macro area and threshold mix
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set counts     [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set core      [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set free_area [expr {$core_area - $macro_area}]

  set summary [list \
    [format "%-24s %s" stage $stage] \
    [format "%-24s %d" cells $cells] \
    [format "%-24s %.1f" cell_area_um2 $cell_area] \
    [format "%-24s %.1f" core_area_um2 $core_area] \
    [format "%-24s %.1f" utilization_pct [expr {100.0 * $cell_area / $free_area}]] \
    [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]] \
    [format "%-24s %.1f" lvt_pct [expr {100.0 * [dict get $counts L] / max(1, $cells)}]] \
    [format "%-24s %.2f" setup_wns_ps [sta::worst_slack -max]] \
    [format "%-24s %.1f" setup_tns_ps [sta::total_negative_slack -max]] \
    [format "%-24s %d" setup_failing_ends [sta::endpoint_violation_count max]] \
    [format "%-24s %.2f" hold_wns_ps [sta::worst_slack -min]] \
    [format "%-24s %.1f" hold_tns_ps [sta::total_negative_slack -min]] \
    [format "%-24s %d" hold_failing_ends [sta::endpoint_violation_count min]] \
    [format "%-24s %d" slew_violations [sta::max_slew_violation_count]] \
    [format "%-24s %d" cap_violations [sta::max_capacitance_violation_count]]]

  # The scan lockup latches borrow time and always read zero setup slack, so
  # the worst setup slack of the flops and outputs is given as well.
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
  set slacks [lmap pin $ends {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : [continue]}
  }]
  lappend summary [format "%-24s %.2f" setup_wns_flops_ps [tcl::mathfunc::min {*}$slacks]]

  foreach corner $::corners {
    foreach {check kind} {setup max hold min} {
      lappend summary \
        [format "%-24s %.2f" ${check}_wns_${corner}_ps [sta::worst_slack -corner $corner -$kind]] \
        [format "%-24s %.1f" ${check}_tns_${corner}_ps [sta::total_negative_slack -corner $corner -$kind]]
    }
  }

  set out [open $file w]
  puts $out [join $summary \n]
  close $out
  foreach line $summary {
    puts "$stage: $line"
  }

  # setup paths at the slow corner, or the one corner loaded, limits and
  # missing constraints
  set corner [expr {"slow" in $::corners ? "slow" : [lindex $::corners 0]}]
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end >> $file
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose >> $file
}

# Extracts the routed design, hands the parasitics to the timer by SPEF and
# reads the constraints again, so that the port budgets count from the mean
# clock arrival on extracted wires, as at sign-off.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef  $spef
  read_sdc   $::sdc_file
}
