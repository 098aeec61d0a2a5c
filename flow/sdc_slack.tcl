# Worst slacks of the routed block at one corner under one SDC, so that the
# hand-off SDC of a mode can be held against the mode's own constraints.

source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries $::env(RRB_CORNER)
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
