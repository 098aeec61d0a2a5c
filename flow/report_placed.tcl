# Timing of a placed database at both corners, with wires estimated from
# the placement: worst paths, slack by corner, and failing endpoints by
# the unit that holds them.

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2[12]*.lib*] {
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_2[12]*.lib*] {
  read_liberty -corner fast $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}
read_db $::env(RRB_ODB)
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
    puts "$corner $side worst slack [format %.1f [get_property $worst slack]] at [get_full_name [get_property $worst endpoint]]"
  }
}

# failing setup endpoints by unit (first two levels of the instance name)
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set parts [split $pin .]
  set unit [join [lrange $parts 0 1] .]
  if {[llength $parts] < 3} {
    set unit [lindex [split $pin /] 0]
  }
  dict incr units $unit
}
puts "failing setup endpoints by unit:"
dict for {unit count} $units {
  puts [format "  %6d %s" $count $unit]
}

report_checks -path_delay max -sort_by_slack -group_path_count 8 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1
