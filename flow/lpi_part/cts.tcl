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

# ---------------------------------------------------------------- tree
set tree_options {}
tool_hook cts_tree
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$tree_options

# ---------------------------------------------------------------- scan order by clock leaf
# Neighbours in a chain that hang on different leaves of the tree need hold
# buffers for the skew between them in shift mode. Within each window of a
# chain's walk the flops are regrouped by leaf, which keeps most links on one
# leaf and the chain's course and length as stitched.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set passed {}
  set inversions 0
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return [list {} $passed]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      lappend passed $driver
      if {[string match *INV $kind]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {$inversions % 2} {
      error "cts: the scan link into [[$iterm getInst] getName] inverts"
    }
    return [list $driver $passed]
  }
  return [list {} $passed]
}

proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
}

set following {}
set link_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] source passed
  if {$source eq {}} {
    error "cts: scan flop [$inst getName] has no source on SI"
  }
  dict set following [$source getName] $inst
  lappend link_buffers {*}$passed
}

set same_before 0
set same_after  0
set report [open $build_dir/cts_scan_chains.txt w]
puts $report [format "%-6s %-9s %-9s %s" chain position stored instance]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set lockup [$block findInst scan_lockup_$chain]
  set flops {}
  set name [$lockup getName]
  while {[dict exists $following $name]} {
    set flop [dict get $following $name]
    lappend flops $flop
    set name [$flop getName]
  }

  set order {}
  for {set first 0} {$first < [llength $flops]} {incr first $scan_window} {
    set window [lrange $flops $first [expr {$first + $scan_window - 1}]]
    set groups {}
    foreach flop $window {
      dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
  }

  set previous $lockup
  set position 0
  foreach flop $order {
    set before [lindex $flops $position]
    set after_leaf [[$flop findITerm CLK] getNet]
    if {$position > 0} {
      if {[[[lindex $flops [expr {$position - 1}]] findITerm CLK] getNet] eq [[$before findITerm CLK] getNet]} {
        incr same_before
      }
      if {[[$previous findITerm CLK] getNet] eq $after_leaf} {
        incr same_after
      }
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [scan_output $previous]
    puts $report [format "%-6d %-9d %-9s %s" $chain $position [expr {$position % 2 ? "inverted" : "same"}] [$flop getName]]
    set previous $flop
    incr position
  }
  set end [[$block findInst scan_end_$chain] findITerm A]
  $end disconnect
  $end connect [scan_output $previous]
}
close $report

# Buffers that served the old links alone are taken out.
proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set link_buffers [lsort -unique $link_buffers]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $link_buffers {
    set out [[$buffer findITerm Y] getNet]
    if {[load_count $out]} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
    set changed 1
  }
  set link_buffers $kept
}
puts "cts: scan links on one leaf, $same_before before and $same_after after regrouping; $removed link buffers removed"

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
repair_timing -hold -hold_margin $hold_margin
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
