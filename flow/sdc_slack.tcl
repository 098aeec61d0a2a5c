# Worst slacks of the routed block at one corner under one SDC, so that the
# hand-off SDC of a mode can be held against the mode's own constraints.

set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS fast FF typical TT} $::env(RRB_CORNER)]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2[12]*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(RRB_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
read_spef $::env(RRB_SPEF)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

foreach side {max min} {
  puts "$side all: [worst $side]"
  puts "$side from inputs: [worst $side -from [all_inputs]]"
  puts "$side to outputs: [worst $side -to [all_outputs]]"
}
