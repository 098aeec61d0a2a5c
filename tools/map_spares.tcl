# gatesyn script: gatesyn tools/map_spares.tcl OUT_FILE TOP SOURCE SDC MASTERS..
lassign $argv out_file top source sdc_file
set masters [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 1
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}

# only the functions that the spare cells hold
set_dont_use *
unset_dont_use $masters

read_rtl -top $top $source
read_sdc $sdc_file
synthesize -goal area
report_cell_usage
report_checks -path_count 3
write_netlist -flat $out_file
