# ASAP7 libraries

set platform_dir $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set_thread_count $::env(NUM_CORES)

# Read technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Read timing views of one corner or, when CORNERS lists several, of each corner under its name
set nldm $platform_dir/lib/NLDM
proc read_corner_libraries {corner scene} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$options $::nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$options $::nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$options $::nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$options $::nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$options $::nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The macros have a typical view only, so every corner reads it.
  foreach macro {fakeram7_256x34 fakeregfile_128x64 fakeram_256x64} {
    read_liberty {*}$options $::nldm/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty {*}$options [string map [list %CORNER% $corner] $lib]
    }
  }
}

set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach scene $corners {
    read_corner_libraries $scene $scene
  }
  set corner [lindex $corners 0]
} else {
  read_corner_libraries $corner ""
}

# Keep repair off the weak cells, scan flops, clock gates and SLVT cells, whose share synthesis sets
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set MIN_CLOCK_LAYER M4

# Tie cells of the spare clusters
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_L
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_L
