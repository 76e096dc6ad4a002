# =============================================================================
# corner_libraries.tcl : Liberty views of one corner
# =============================================================================

# Cells of the three threshold flavours, then the two macros, whose files are
# in ns and pF and so must not come first. With scene given, the views are
# read for that scene only.
proc read_corner_libraries {platform corner {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128} {
    read_liberty {*}$options $platform/lib/NLDM/$macro.lib
  }
}
