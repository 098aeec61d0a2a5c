# Hand-off views of the routed block at one corner (RRB_CORNER): its SPEF
# and timing model, and with RRB_HANDOFF also its LEF, netlist and SDC.
# Each corner is written in a session of its own, because with several
# corners loaded the timing model of the fast corner took the slow
# clock-to-output. The models are written from a copy of the SDC without
# set_driving_cell, which would otherwise be counted into every arc.

set platform $::env(PLATFORM_DIR)
set corner $::env(RRB_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set out $::env(RRB_VIEWS)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2[12]*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(RRB_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {[info exists ::env(RRB_HANDOFF)]} {
  write_abstract_lef $out/rrb.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/rrb.v
  write_sdc $out/rrb.sdc
} else {
  write_spef $out/rrb_$corner.spef
  write_timing_model -library_name rrb_$corner $out/rrb_$corner.lib
}
