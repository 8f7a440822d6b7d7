# ============================================================================
# equiv_netlist.tcl : layout netlist for the equivalence check
# ============================================================================

# Reads EQUIV_DEF with the kit's views and the LEF files in EQUIV_LEFS, and
# writes EQUIV_NETLIST without the cells that carry no logic and with the
# instances that match EQUIV_BYPASS_CELLS bypassed.
set platform $::env(PLATFORM_DIR)

# ---------------------------------------------------------------- physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------- physical cells
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "equiv: $removed tap, fill and decap cells left out"

# ---------------------------------------------------------------- scan cells
# Lockup latches have no partner in the RTL and stop the checker from pairing
# registers, so each is bypassed: its loads take its D net. They feed scan
# inputs alone, which scan_en held low ignores.
set bypassed 0
foreach pattern $::env(EQUIV_BYPASS_CELLS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $data
      }
    }
    foreach bterm [$output getBTerms] {
      error "equiv: [$inst getName] drives port [$bterm getName]"
    }
    odb::dbInst_destroy $inst
    incr bypassed
  }
}
puts "equiv: $bypassed scan cells bypassed"

write_verilog $::env(EQUIV_NETLIST)
