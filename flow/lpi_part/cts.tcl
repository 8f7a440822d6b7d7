# ============================================================================
# cts.tcl : partition clock tree, SRAM clocks and timing repair
# ============================================================================

source flow/lpi_part/config.tcl
source flow/common/read.tcl
source flow/common/rc.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_enable_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the mirror SRAMs on a tree of their own, balanced
# apart from the registers. Their clock pins are taken off the clock net here
# and hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $sram_pins] != $macros} {
  error "cts: [llength $sram_pins] of $macros SRAM clock pins are on the clock port's net"
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# ---------------------------------------------------------------- clock gates
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_from} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  }
}

# ---------------------------------------------------------------- tree
set tree_options {}
tool_hook cts_tree
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}$tree_options

# ---------------------------------------------------------------- scan order by clock leaf
source flow/common/scan_order.tcl

# ---------------------------------------------------------------- SRAM clocks
# Walks from a clock net up to the clock port. Returns the number of
# inversions on the way, or -1 for a net behind a clock gate.
proc clock_polarity {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return $inversions
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_polarity {}
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_polarity $net]} {
    dict set leaf_polarity $net [clock_polarity $net]
  }
  if {[dict get $leaf_polarity $net] == 0} {
    lappend registers $inst
  }
}

# Each SRAM is clocked from the ungated tree of the nearest register, a few
# buffers above that register's leaf, through a buffer of its own. The clock
# pin's 25 fF would otherwise slow every register on the branch. The SRAM
# inputs need 50 ps of hold, and the earlier edge gives it them with fewer
# hold buffers, while the read and write paths have over 90 ps of setup slack.
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set best {}
  foreach inst $registers {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set source [[$best findITerm CLK] getNet]
  for {set level 0} {$level < $sram_clock_lift} {incr level} {
    set driver {}
    foreach candidate [$source getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }

  set macro  [$iterm getInst]
  set name   [string map {. _ \\ {} [ _ ] _} [$macro getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clock_sram_$name]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s clocked by %s from %s, %d levels above the leaf of %s" \
    [$macro getName] [$buffer getName] [$source getName] $level [$best getName]]
}
detailed_placement

# ---------------------------------------------------------------- constraints on the built tree
# Port budgets now count from the mean arrival at the registers.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin
set hold_options {}
tool_hook hold_repair
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $scan_hold_margin {*}$hold_options
global_connect

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $build_dir/cts_report.txt

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set sram_arrivals [lmap iterm $sram_pins {
  format %.1f [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
}]
puts [format "cts: late clock arrival at the slow corner, registers %.1f to %.1f ps, mean %.1f ps; SRAMs %s ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $sram_arrivals]

source flow/common/figures.tcl
report_unconstrained cts

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
