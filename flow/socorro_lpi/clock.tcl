# ============================================================================
# clock.tcl : balance of the top's clock branches against the partitions
# ============================================================================

# The clock tree stage builds the branches and balances them on placement
# estimates; routing balances them again on its global routes, whose wires
# move the branches apart. Branches are found by the names that the tree
# stage gives: clock_part_tap_N before each partition, clock_NAME_tap before
# each group of registers and clock_top_stem before the top region's taps.
# Every clock gate heads a branch of its own.

# ---------------------------------------------------------------- arrivals
# The late rise latency at the slow corner, which the balance goes by.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Midway between early and late at one corner, for the reports.
proc mid_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# ---------------------------------------------------------------- partition insertion delay
# A view gives the partition's own tree as min_ and max_clock_tree_path on its
# clock pin, tables over the slew at that pin.
proc clock_tree_path {text pin_text type} {
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $type]
  if {![regexp $pattern $pin_text -> template values]} {
    error "clock: no ${type}_clock_tree_path on the clock pin"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [list {0} $values]
  }
  set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
  if {![regexp $pattern $text -> slews]} {
    error "clock: no template $template"
  }
  return [list [split [string map {" " ""} $slews] ,] $values]
}

proc insertion_table {file pin kind} {
  if {![file exists $file]} {
    error "clock: no timing view $file, so the partitions' insertion delay is unknown"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin] $text found]} {
    error "clock: no pin $pin in $file"
  }
  set pin_text [string range $text [lindex $found 1] end]
  if {$kind ne "mid"} {
    return [clock_tree_path $text $pin_text $kind]
  }
  lassign [clock_tree_path $text $pin_text min] slews early
  lassign [clock_tree_path $text $pin_text max] other late
  if {$slews ne $other} {
    error "clock: the clock tree tables of $pin in $file differ in slew"
  }
  return [list $slews [lmap first $early second $late {expr {($first + $second) / 2.0}}]]
}

proc interpolate {table at} {
  lassign $table slews values
  if {[llength $slews] == 1 || $at <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low  [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$at <= $high || $i == [llength $slews] - 1} {
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

set insertion      [insertion_table $partition_views/${partition_master}_ss.lib $clock_port max]
set insertion_slow [insertion_table $partition_views/${partition_master}_ss.lib $clock_port mid]
set insertion_fast [insertion_table $partition_views/${partition_master}_ff.lib $clock_port mid]

# ---------------------------------------------------------------- branches
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc branch_name {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return $name
  }
  if {[regexp {^clock_part_tap_(\d+)$} $name -> index]} {
    return partition$index
  }
  if {[regexp {^clock_(\w+)_tap$} $name -> group]} {
    return $group
  }
  if {[regexp {^clock_sram_feed_(\d+)$} $name -> index]} {
    return sram$index
  }
  return {}
}

# The first tap or clock gate above a clock pin, through buffers and pads.
proc branch_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver_of $net]
    if {$source eq {}} {
      return {}
    }
    set branch [branch_name $source]
    if {$branch ne ""} {
      return [list $branch $source]
    }
    set net [[$source findITerm A] getNet]
  }
  return {}
}

# Whether the clock reaches a pin through the top's stem.
proc behind_stem {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver_of $net]
    if {$source eq {}} {
      return 0
    }
    if {[$source getName] eq "clock_top_stem"} {
      return 1
    }
    set input [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return 0
}

# Registers by branch, the partitions' clock pins, the pin in front of which
# each branch takes its pads, and the branches behind the stem.
proc clock_branches {} {
  set block [ord::get_db_block]
  set ::branches      {}
  set ::partition_pin {}
  set ::pad_pins      {}
  set ::stem_branches {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {[[$inst getMaster] getName] eq $::partition_master || $iterm eq "NULL"} {
      continue
    }
    set found [branch_above $iterm]
    if {[llength $found]} {
      dict lappend ::branches [lindex $found 0] $pin
    }
  }
  foreach inst [$block getInsts] {
    set branch [branch_name $inst]
    if {$branch eq ""} {
      continue
    }
    if {[string match partition* $branch]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
          dict set ::partition_pin $branch [get_pins [[$iterm getInst] getName]/$::clock_port]
        }
      }
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    dict set ::pad_pins $branch [$inst getName]/$input
    if {[behind_stem [$inst findITerm $input]]} {
      lappend ::stem_branches $branch
    }
  }
  dict set ::pad_pins stem clock_top_stem/A
}

# Every cell and net of the clock network from the clock port down to the
# registers, through buffers, inverters and clock gates.
proc clock_network {} {
  set block [ord::get_db_block]
  set cells {}
  set nets  {}
  set frontier [list [[$block findBTerm $::clock_port] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        lappend cells [$inst getName]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

# Branches named in early_branches count early_offset late, and the SRAMs'
# branches sram_lead late, so that the balance aims them that much earlier
# than the rest.
proc branch_offset {branch} {
  if {[string match sram* $branch]} {
    return $::sram_lead
  }
  foreach pattern $::early_branches {
    if {[string match $pattern $branch]} {
      return $::early_offset
    }
  }
  return 0
}

proc latencies {} {
  set found {}
  dict for {branch pins} $::branches {
    dict set found $branch [expr {[mean_late_arrival $pins] + [branch_offset $branch]}]
  }
  dict for {branch pin} $::partition_pin {
    set own [interpolate $::insertion [get_property $pin slew_max_rise]]
    set lag [lindex $::partition_lag [string range $branch [string length partition] end]]
    dict set found $branch [expr {[late_arrival $pin] + $own - $lag}]
  }
  return $found
}

# ---------------------------------------------------------------- pads
# Pads go in front of a branch's tap or clock gate, and are kept from later
# repairs like the rest of the trunk.
proc add_pads {pin count} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst [file dirname $pin]]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set held [list [get_cells [$inst getName]] [get_nets -of_objects [get_pins $pin]]]
  unset_dont_touch $held
  set cells {}
  for {set pad 0} {$pad < $count} {incr pad} {
    lappend cells [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin] -location $location \
      -buffer_name clock_pad -net_name clock_pad]
    incr ::pad_count
  }
  set_dont_touch $held
  foreach cell $cells {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins [get_name $cell]/Y]]
  }
}

# ---------------------------------------------------------------- balance
# Partitions count partition_lag early here. The latest branch without new
# pads, other than the early branches, sets the target. The first round puts
# one pad in front of the earliest branch to learn what a pad delays. Then the
# stem takes the pads that all its branches need, and each branch those that
# the rest of its gap needs, until every branch is within half a pad of the
# target.
proc balance_clock {rounds estimate} {
  set ::pad_count 0
  set padded    {}
  set pad_delay {}
  clock_branches
  {*}$estimate
  for {set round 1} {$round <= $rounds} {incr round} {
    set found  [latencies]
    set early  [lmap branch [dict keys $found] {expr {[branch_offset $branch] ? $branch : [continue]}}]
    set target [tcl::mathfunc::max {*}[dict values [dict remove $found {*}[dict keys $padded] {*}$early]]]
    set gaps   [dict map {branch latency} $found {expr {$target - $latency}}]
    set widest [tcl::mathfunc::max {*}[dict values $gaps]]
    set stem_gap [tcl::mathfunc::min {*}[lmap branch $::stem_branches {
      expr {[dict exists $gaps $branch] ? [dict get $gaps $branch] : [continue]}}]]
    set added {}
    if {$pad_delay eq {}} {
      dict for {branch gap} $gaps {
        if {$gap == $widest && $gap > 0} {
          dict set added $branch 1
          break
        }
      }
    } elseif {[set count [expr {int(floor($stem_gap / $pad_delay))}]] > 0} {
      dict set added stem $count
    } else {
      dict for {branch gap} $gaps {
        set count [expr {int(floor($gap / $pad_delay + 0.5))}]
        if {$count > 0} {
          dict set added $branch $count
        }
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $found]] - [tcl::mathfunc::min {*}[dict values $found]]}]
    puts [format "clock: balance round %d, target %.1f ps, spread %.1f ps" $round $target $spread]
    if {![dict size $added]} {
      break
    }
    dict for {branch count} $added {
      add_pads [dict get $::pad_pins $branch] $count
      foreach padded_branch [expr {$branch eq "stem" ? $::stem_branches : [list $branch]}] {
        dict incr padded $padded_branch $count
      }
    }

    # The pad delay is taken afresh from what this round's pads gained.
    {*}$estimate
    set after [latencies]
    set gains {}
    dict for {branch count} $added {
      set measured [expr {$branch eq "stem" ? "top" : $branch}]
      lappend gains [expr {([dict get $after $measured] - [dict get $found $measured]) / $count}]
    }
    set pad_delay [expr {max(2.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  puts [format "clock: %d pads added, spread %.1f ps" $::pad_count $spread]
}

# ---------------------------------------------------------------- report
# Each branch at both corners, midway between early and late, on up to twenty
# of its registers.
proc report_clock_balance {stage} {
  set rows {}
  foreach scene {slow fast} {
    set own_table [expr {$scene eq "slow" ? $::insertion_slow : $::insertion_fast}]
    dict for {branch pins} $::branches {
      set sample [lrange $pins 0 19]
      set sum 0.0
      foreach pin $sample {
        set sum [expr {$sum + [mid_arrival $pin $scene]}]
      }
      dict lappend rows $branch [expr {$sum / [llength $sample]}]
    }
    dict for {branch pin} $::partition_pin {
      set own [interpolate $own_table [get_property $pin slew_max_rise]]
      dict lappend rows $branch [expr {[mid_arrival $pin $scene] + $own}]
    }
  }
  dict for {branch values} $rows {
    puts [format "%s: clock %-44s slow %7.1f ps  fast %7.1f ps" $stage $branch {*}$values]
  }
}
