# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC TOP SOURCES..
lassign $argv out_dir sdc_file top
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# SS cells: LVT first, as it sets the units and holds the flops and clock
# cells, then RVT for slack-rich logic and SLVT for the late paths
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last: their views are in ns and must not set the units
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, latches and negative-edge flops have none
# either, and scan flops and clock gates come in later or by hand
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# registers pair one to one with the RTL for the equivalence check and
# keep their polarity, so that the scan swap and the checks see them as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep unit borders in the names of the flat netlist
set_keep_hierarchy -all -across
set_flatten_separator .

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/ends.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
