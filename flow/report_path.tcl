# one corner's worst path into each pin of RRB_TO, with the clock tree
# expanded, on a layout and its own parasitics

source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries [list $::env(RRB_CORNER)]
read_db $::env(RRB_ODB)
set ::clock_tree_built 1

# wires before the constraints, as in the stage's sessions
read_spef $::env(RRB_SPEF)
read_sdc $::env(RRB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set side [expr {$::env(RRB_CORNER) eq "slow" ? "max" : "min"}]
foreach pin $::env(RRB_TO) {
  report_checks -path_delay $side -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout}
}
