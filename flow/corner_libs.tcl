# The order of reading decides which library a cell name binds to, and with
# it every result, so it must not change: the cells of each corner in turn,
# then each macro at every corner. With several corners, each library is
# read under its own.
proc read_corner_libraries {corners} {
  set platform $::env(PLATFORM_DIR)
  set named [expr {[llength $corners] > 1}]
  if {$named} {
    define_corners {*}$corners
  }

  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2[12]*.lib*] {
      read_corner_liberty $named $corner $lib
    }
  }

  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    foreach corner $corners {
      read_corner_liberty $named $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_corner_liberty {named corner lib} {
  if {$named} {
    read_liberty -corner $corner $lib
  } else {
    read_liberty $lib
  }
}
