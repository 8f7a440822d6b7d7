# ============================================================================
# synth.tcl : synthesis of one level to a gate netlist
# ============================================================================

# ---------------------------------------------------------------- arguments
# -top NAME -sdc FILE -out DIR -threads N [-blackbox MODULE] [-leak_price K] RTL...
set options [dict create -blackbox {} -leak_price 0.04 -threads 4]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-blackbox"} {
    dict lappend options $word [lindex $argv [incr index]]
  } elseif {[string match -* $word]} {
    dict set options $word [lindex $argv [incr index]]
  } else {
    lappend sources $word
  }
}
set top     [dict get $options -top]
set out_dir [dict get $options -out]
file mkdir $out_dir
set_thread_count [dict get $options -threads]

# ---------------------------------------------------------------- libraries
# Slow corner of the three threshold flavours; the SRAM views come last because
# the first file sets the units (ps, fF).
set platform $env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# The platform's list, plus the flops that have no scan twin, since every flop
# is swapped for a scan flop in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------- design
# Registers keep their names and their polarity, so that the netlist pairs with
# the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module [dict get $options -blackbox] {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

set_layout_estimate -figures [list leak_price [dict get $options -leak_price]]

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------- reports
report_results           > $out_dir/synth_results.txt
report_cell_usage -flat  > $out_dir/synth_cells.txt
report_estimate          > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv

# Threshold mix of the standard cells, against the specification's limit of 35
# percent SLVT.
set counts [dict create R 0 L 0 SL 0]
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    incr macros
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $out_dir/synth_vt.txt w]
puts $summary [format "%-10s %8s %7s" flavour cells share]
foreach flavour {R L SL} {
  set count [dict get $counts $flavour]
  puts $summary [format "%-10s %8d %6.1f%%" ${flavour}VT $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts $summary [format "%-10s %8d" cells $total]
puts $summary [format "%-10s %8d" macros $macros]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $slvt_share $total]

# ---------------------------------------------------------------- netlist
# The netlist is written only when the threshold mix is within the limit, so
# that make stops at synthesis otherwise.
if {$slvt_share > 35.0} {
  puts "ERROR: SLVT share [format %.1f $slvt_share]% is over 35%; raise -leak_price"
  exit 1
}
write_netlist $out_dir/synth.v
