# ============================================================================
# figures.tcl : constraint, supply and wiring figures of a stage
# ============================================================================

# Each proc prints "STAGE: name value" lines into the stage's log.
# An input port that drives nothing counts as an endpoint to the timer. It is
# no path, so it is printed apart as an unread input; sign-off's structure
# check holds each one to the configuration's list.
proc report_unconstrained {stage} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  set unread {}
  set bounded {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
      lappend unread $name
      continue
    }
    # The timer lists an endpoint whose only paths start at an unclocked
    # input even when a set_max_delay bounds them, as on the reset
    # synchronizer's first stage; such an endpoint is constrained.
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      with_output_to_variable path {report_checks -to $pins -format full}
      if {[string match "*Path Group: path delay*" $path]} {
        lappend bounded $name
        continue
      }
    }
    lappend endpoints $name
  }
  puts "$stage: unconstrained_endpoints [llength $endpoints]"
  if {[llength $endpoints]} {
    puts "$stage: unconstrained endpoint names [lrange $endpoints 0 9]"
  }
  puts "$stage: unread_inputs [llength $unread] [join $unread " "]"
  puts "$stage: max_delay_endpoints [llength $bounded] [join $bounded " "]"
}

proc report_supply {stage} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  puts "$stage: supply_unconnected_pins $open"
  set faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "$stage: $net grid fault: $message"
      incr faults
    }
  }
  puts "$stage: supply_grid_faults $faults"
}

proc report_wiring {stage} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "$stage: route_unrouted_nets $unrouted"
}
