# The flow times slow and fast. The typical corner serves the hand-off views.
set view_corners [dict merge $corners {typ {cells typ_1p20V_25C rams typ_1p20V_25C}}]

proc read_corner_libraries {corner} {
  set views [dict get $::view_corners $corner]
  read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_[dict get $views cells].lib
  foreach ram $::rams {
    read_liberty -corner $corner $::sram_views/lib/${ram}_[dict get $views rams].lib
  }
}
