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
set annotation_file [expr {[info exists ::env(FLAT_ANNOTATION)] ? $::env(FLAT_ANNOTATION) : ""}]
set part_case       [expr {[info exists ::env(FLAT_PART_CASE)] ? $::env(FLAT_PART_CASE) : ""}]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM

# ---------------------------------------------------------------- libraries
# One corner a session: slow takes SS cells, typical TT, fast FF. The SRAMs
# have a typical view only, which every corner takes.
set process [dict get {slow SS typical TT fast FF} $corner]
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
set unannotated {}
set partial {}
if {$top_spef ne "" || $part_spef ne ""} {
  read_spef $top_spef
  foreach instance [lsort $partitions] {
    read_spef -path $instance $part_spef
  }
  set parasitics extracted
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  puts -nonewline $annotation

  # Each listed driver follows the count line of its kind, and a partially
  # annotated driver is followed by its missing loads, indented once more.
  set kind ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set kind unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set kind partial
    } elseif {[regexp {^( +)(\S+)} $line -> indent name] && $kind ne ""} {
      if {[string length $indent] == 1} {
        lappend $kind [list $name {}]
      } else {
        set last [lindex [set $kind] end]
        lset $kind end [list [lindex $last 0] [concat [lindex $last 1] [list $name]]]
      }
    }
  }
}

# Leaf pins of the whole flat net, across the hierarchy
proc leaf_pins {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# A driver is described by its level (top or partition instance), its net,
# the number of leaf loads that the net reaches and those the SPEF misses.
proc driver_row {kind name missing partitions} {
  set level top
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $partitions} {
    set level $head
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return [list $kind $name $level - unresolved [llength $missing] [lindex $missing 0]]
  }
  if {$net eq ""} {
    return [list $kind $name $level - 0 [llength $missing] [lindex $missing 0]]
  }
  set loads 0
  foreach pin [leaf_pins $net] {
    if {[$pin is_load]} {
      incr loads
    }
  }
  return [list $kind $name $level [get_full_name $net] $loads [llength $missing] [lindex $missing 0]]
}

if {$annotation_file ne ""} {
  set handle [open $annotation_file w]
  foreach kind {unannotated partial} {
    foreach entry [set $kind] {
      set row [driver_row $kind {*}$entry $partitions]
      puts $handle $row
      puts "flat_timing: $row"
    }
  }
  close $handle
}

# ---------------------------------------------------------------- reference register
# The top's sign-off counts the strip's port budgets from the register nearest
# the mean clock arrival of the top's own registers, since the partitions are
# blocks there. A flat session would take the mean of all registers, which the
# partitions dominate, so the register is picked here among the top's own and
# handed to the top's SDC.
proc top_reference {partitions} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $partitions || [string first / $name] != [string last / $name]} {
      continue
    }
    if {[regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    puts "flat_timing: no clocked register of the top, so the SDC's own reference stands"
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 1 [lmap entry $arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0]
  puts [format "flat_timing: top registers %d, mean clock arrival %.2f ps, reference %s" \
    [llength $arrivals] $mean [lindex $best 0]]
  return [lindex $best 0]
}

# The mode's own test settings hold while the register is picked, so that its
# clock reaches it in that mode.
if {$parasitics eq "extracted"} {
  set shift [string match *shift* [file tail $sdc_file]]
  create_clock -name clk -period [expr {$shift ? 5000 : 666.667}] [get_ports clk]
  set_propagated_clock [all_clocks]
  set test_ports [get_ports -quiet {scan_en scan_mode}]
  if {[llength $test_ports]} {
    set_case_analysis $shift $test_ports
  }
  set found [top_reference $partitions]
  if {[llength $test_ports]} {
    unset_case_analysis $test_ports
  }
  if {$found ne {}} {
    set ::flat_reference_pin $found
  }
}

# ---------------------------------------------------------------- constraints
# With parasitics the layout has its clock tree, which the SDC then propagates.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $sdc_file

# The partition's own mode constants (its scan enable) must reach every
# instance from the top's ports, since the partition SDC itself only holds its
# ports and has no place in a flat session.
set held {}
foreach {port value} $part_case {
  foreach instance [lsort $partitions] {
    set found {}
    foreach pin [leaf_pins [get_nets -quiet -of_objects [get_pins -quiet $instance/$port]]] {
      lappend found [sta::pin_sim_logic_value $pin]
    }
    set seen [lsort -unique $found]
    if {$seen eq ""} {
      set seen none
    }
    lappend held [list $instance/$port $value [join $seen ,]]
    puts "flat_timing: case $instance/$port wanted $value, held [join $seen ,]"
  }
}

# The port budgets count from the clock pin that the SDC took as reference,
# whose early and late arrival go to the result.
set reference {}
if {[info exists ::flat_reference_pin]} {
  set early [get_property [get_pins $::flat_reference_pin] arrival_min_rise]
  set late  [get_property [get_pins $::flat_reference_pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat_timing: no rising arrival at reference pin $::flat_reference_pin"
  }
  set early [format %.2f $early]
  set late  [format %.2f $late]
  lappend reference [list $::flat_reference_pin $early $late]
  puts "flat_timing: port budgets referenced to $::flat_reference_pin, arrival $early:$late"
} elseif {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    with_output_to_variable arrival [list report_arrival $::clock_arrival::chosen($key)]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late]} {
      error "flat_timing: no rising arrival at reference pin $key"
    }
    lappend reference [list [lindex [split $key ,] end] $early $late]
    puts "flat_timing: port budgets referenced to $key, arrival $early:$late"
  }
}

# ---------------------------------------------------------------- report
set setup_wns [format %.2f [worst_slack -max]]
set setup_tns [format %.2f [total_negative_slack -max]]
set hold_wns  [format %.2f [worst_slack -min]]
set hold_tns  [format %.2f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 2

set result [open $result_file w]
puts $result [list $setup_wns $setup_tns $hold_wns $hold_tns $parasitics [llength $partitions]]
puts $result [list case {*}$held]
puts $result [list reference {*}$reference]
close $result
puts "flat_timing: setup $setup_wns tns $setup_tns hold $hold_wns tns $hold_tns ($parasitics parasitics)"
