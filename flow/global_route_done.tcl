# The repairs after the first routes (mostly hold buffers) are routed
# incrementally, which leaves a few crowded edges. One more full routing
# pass, with every net routed alike and none held to its shortest course
# for timing, spreads them out. Its report is the one judged before detailed
# routing, so the markers of the earlier passes are dropped first.
#
# Over the bank row M6 is the only horizontal layer, and its gcell edges
# there hold eight or nine tracks between the straps. The pass therefore
# keeps no M6 in reserve: with a tenth held back, one or two edges over the
# banks' pin edges stayed a track over on every netlist tried, and the
# detailed router closes with all of M6 in use.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $::env(REPORTS_DIR)/congestion_final.rpt
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# pin columns of the macros, for the detailed router
source $::env(RRB_ROOT)/flow/pin_columns.tcl
