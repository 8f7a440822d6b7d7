# ============================================================================
# hooks.tcl : optional steps of the tool in use
# ============================================================================

# A stage calls tool_hook NAME at fixed points. The first of
# tools/hooks/LEVEL_NAME.tcl and tools/hooks/NAME.tcl that exists is sourced
# there at global level; without either the stage runs on plain commands.
proc tool_hook {name} {
  foreach file [list tools/hooks/${::design}_$name.tcl tools/hooks/$name.tcl] {
    if {[file exists $file]} {
      puts "hook: $file"
      uplevel #0 [list source $file]
      return 1
    }
  }
  return 0
}
