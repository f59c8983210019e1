# Libraries and cell choice for synthesis

set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the slow corner, regular Vt first so that it sets the units
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs

# Read the macros last, because their Liberty is in ns and pF
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar the weak cells as the platform does, the scan flops that the flow
# swaps in, and flops that have no scan twin. The clock gates stay free for
# inference. DFFASRHQNx1 stays free for the reset synchronizers, whose
# asynchronous clear has no scan twin in the kit either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* ICG*DC_*}
