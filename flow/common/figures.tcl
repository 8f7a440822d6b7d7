# ============================================================================
# figures.tcl : constraint, supply and wiring figures of a stage
# ============================================================================

# Each proc prints "STAGE: name value" lines into the stage's log.
proc report_unconstrained {stage} {
  with_output_to_variable text {check_setup -unconstrained_endpoints}
  set count 0
  regexp {There are (\d+) unconstrained endpoints} $text -> count
  puts "$stage: unconstrained_endpoints $count"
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
