# ============================================================================
# read.tcl : technology, cell views and timing corners
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ---------------------------------------------------------------- physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# ---------------------------------------------------------------- timing corners
# A session may name its corners in ::corners beforehand; a timing view is
# written with one corner alone. The SRAMs have a typical view only, which
# every corner takes.
if {![info exists ::corners]} {
  set ::corners {slow fast}
}
define_corners {*}$::corners
foreach corner $::corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
