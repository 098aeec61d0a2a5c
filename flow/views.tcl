# Hand-off views of the routed block at one corner (RRB_CORNER): its SPEF
# and timing model.
# Each corner is written in a session of its own, because with several
# corners loaded the timing model of the fast corner took the slow
# clock-to-output. The models are written from a copy of the SDC without
# set_driving_cell, which would otherwise be counted into every arc.

set platform $::env(PLATFORM_DIR)
set corner $::env(RRB_CORNER)
set out $::env(RRB_VIEWS)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries $corner
read_db $::env(RRB_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The hand-off session of a mode (RRB_HANDOFF) records the register clock
# pin that stands for each clock's mean arrival, from which
# flow/handoff_sdc.tcl writes the mode's SDC. The func session also writes
# the LEF and the netlist.
if {[info exists ::env(RRB_HANDOFF)]} {
  set mode $::env(RRB_HANDOFF)
  set pins [open $out/reference_$mode.tcl w]
  foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    puts $pins "set reference($clock) {[get_full_name $pin]}"
  }
  close $pins
  if {$mode eq "func"} {
    write_abstract_lef $out/rrb.lef
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/rrb.v
  }
} else {
  write_spef $out/rrb_$corner.spef
  write_timing_model -library_name rrb_$corner $out/rrb_$corner.lib
}
