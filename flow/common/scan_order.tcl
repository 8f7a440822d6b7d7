# ============================================================================
# scan_order.tcl : scan chain order by clock leaf after the tree
# ============================================================================

# Neighbours in a chain that hang on different leaves of the tree need hold
# buffers for the skew between them in shift mode. Within each window of a
# chain's walk the flops are regrouped by leaf, which keeps most links on one
# leaf and the chain's course and length as stitched. The leaves follow each
# other from the latest clock arrival to the earliest, so that a link between
# leaves gains the skew for hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  if {$iterm ne "NULL"} {
    dict lappend leaf_arrival [$iterm getNet] [get_property $pin arrival_max_rise]
  }
}
dict for {leaf arrivals} $leaf_arrival {
  dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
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
      error "scan order: the scan link into [[$iterm getInst] getName] inverts"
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
    error "scan order: scan flop [$inst getName] has no source on SI"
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

  # The flop behind the lockup latch stays first: the latch passes its data
  # half a cycle ahead in functional mode, so it stands beside that flop.
  set order [lrange $flops 0 0]
  for {set first 1} {$first < [llength $flops]} {incr first $scan_window} {
    set window [lrange $flops $first [expr {$first + $scan_window - 1}]]
    set groups {}
    foreach flop $window {
      dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set leaves [lsort -command {apply {{first second} {
      expr {[dict get $::leaf_arrival $second] < [dict get $::leaf_arrival $first] ? -1 : 1}
    }}} [dict keys $groups]]
    foreach leaf $leaves {
      lappend order {*}[dict get $groups $leaf]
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
  set end [[$block findInst $scan_end_prefix$chain] findITerm A]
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
puts "scan order: scan links on one leaf, $same_before before and $same_after after regrouping; $removed link buffers removed"

