# ============================================================================
# bus_timing.tcl : worst flat slack of each long bus
# ============================================================================

# The flat session of one corner, with its own result, comes first.
source [file join [file dirname [info script]] flat_timing.tcl]

set groups_file $::env(BUS_GROUPS)
set bus_result  $::env(BUS_RESULT)

# ---------------------------------------------------------------- groups
# Each line names a bus and the pin patterns that its paths pass through.
set buses {}
set handle [open $groups_file r]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lappend buses [lindex $line 0] [lrange $line 1 end]
}
close $handle

# ---------------------------------------------------------------- worst slack
# The worst path of each bus goes to the log with both clock paths in full.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 1 0 0
set output [open $bus_result w]
foreach {bus patterns} $buses {
  set pins {}
  foreach pattern $patterns {
    set pins [concat $pins [get_pins -quiet $pattern]]
  }
  foreach delay {max min} {
    if {[llength $pins] == 0} {
      puts $output [list $bus $delay none 0 - -]
      continue
    }
    set worst ""
    set start -
    set end -
    set worst_end ""
    foreach path_end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $path_end
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
      }
    }
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.2f $worst]
      puts "bus_timing: worst $delay path of $bus"
      sta::report_path_end $worst_end
    }
    puts $output [list $bus $delay $worst [llength $pins] $start $end]
    puts "bus_timing: $bus $delay $worst ps from $start to $end"
  }
}
close $output
