# Timing ECO on the routed database under one mode's constraints:
# extracted parasitics at both corners, then, only where setup fails, hold
# keeps less than its margin, a slew is over its limit or an input port
# lacks its buffer, a repair whose changed nets are routed again
# incrementally. The database is written back in place. The flow runs it in
# mission mode and then in shift mode, each timed and repaired with its own
# case values on scan_en and scan_mode. The margin of 15 ps is the flow's
# hold margin: at 10 ps, sign-off read 11.7 ps on a bus input where this
# extraction read 12.4. Setup is repaired to 40 ps, since the clock slew
# repair before this step delays the clock of the registers it moves to a
# new buffer by about 30 ps.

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
source [file dirname [info script]]/via_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
set scan_case $::test_mode
source $platform/setRC.tcl
set_dont_use $::env(RRB_DONT_USE)
set spef [file rootname $::env(RRB_ODB)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  get_property $path slack
}
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "routed: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# Slew over the libraries' limits with the routed wires. The scan enable
# is held by case analysis in every mode, which hides its slew from the
# timer and its tree from repair_design, so both see it free here.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slew_faults [regexp -all -line {VIOLATED} $slew_report]
puts "routed: $slew_faults pins over their slew limit"

# Input ports that reach logic without a buffer of their own: a repair
# before routing took out the buffers of some of them.
set unbuffered {}
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  if {[llength $loads]} {
    lappend unbuffered $port
  }
}
puts "routed: [llength $unbuffered] input ports without a buffer: [lmap port $unbuffered {get_full_name $port}]"

set_case_analysis $scan_case $scan_ports

set hold_margin $::env(RRB_HOLD_MARGIN)
set setup_margin $::env(RRB_SETUP_MARGIN)

# the database before this pass, also when it needs no repair
file copy -force $::env(RRB_ODB) [file rootname $::env(RRB_ODB)]_before_eco.odb
if {$setup >= $setup_margin && $hold >= $hold_margin && !$slew_faults && ![llength $unbuffered]} {
  puts "routed: no repair needed"
  exit
}

# repair round, with the fillers of the routed database put back after it
source [file dirname [info script]]/fillers.tcl
set fillers [filler_masters]
remove_fillers
global_route -start_incremental
set index 0
foreach port $unbuffered {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}
unset_case_analysis $scan_ports
repair_design -slew_margin 10
set_case_analysis $scan_case $scan_ports
if {$scan_case} {
  repair_timing -setup -setup_margin $setup_margin
  source [file dirname [info script]]/shift_hold.tcl
} else {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(RRB_ODB)]_eco_drc.rpt -verbose 0
filler_placement $fillers
global_connect
write_db $::env(RRB_ODB)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "after the ECO: worst setup %.1f ps, worst hold %.1f ps" [worst_slack max] [worst_slack min]]
unset_case_analysis $scan_ports
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
puts "after the ECO: [regexp -all -line {VIOLATED} $slew_report] pins over their slew limit"
