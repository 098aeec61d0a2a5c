# Worst setup slack of the accept, allocate and complete loop: paths that
# end in the C3 registers of the context unit or in the allocator's free
# count and head, at the slow corner.

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries slow
read_db $::env(RRB_ODB)
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(RRB_SPEF)]} {
  read_spef $::env(RRB_SPEF)
} else {
  estimate_parasitics -placement
}

source [file dirname [info script]]/loop_registers.tcl
set loop_ends [loop_registers D]
set worst [lindex [find_timing_paths -path_delay max -to $loop_ends -sort_by_slack -group_path_count 1] 0]
puts "loop worst slack [format %.1f [get_property $worst slack]] ps from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
report_checks -path_delay max -to $loop_ends -sort_by_slack -group_path_count 1 -fields {fanout} -digits 1

# A routed layout is timed with its clock tree as well. The figure above
# stays with ideal clocks, as every row of the loop record has it.
if {[info exists ::env(RRB_SPEF)]} {
  set_propagated_clock [all_clocks]
  set worst [lindex [find_timing_paths -path_delay max -to $loop_ends -sort_by_slack -group_path_count 1] 0]
  puts "loop worst slack with propagated clocks [format %.1f [get_property $worst slack]] ps from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
}
