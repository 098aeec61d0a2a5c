# Worst setup and hold of the routed database in one mode, at the slow and
# fast corners, from the parasitics of the step that wrote it.

source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries {slow fast}
read_db $::env(RRB_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RRB_SPEF)

proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  get_property $path slack
}
puts [format "mode %s after %s: worst setup %.1f ps, worst hold %.1f ps" \
  $::env(RRB_MODE) $::env(RRB_STEP) [worst_slack max] [worst_slack min]]
