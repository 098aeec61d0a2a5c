# The repairs after the first routes (mostly hold buffers) are routed
# incrementally, which leaves a few crowded edges. One more full routing
# pass, with every net routed alike and none held to its shortest course
# for timing, spreads them out. Its report is the one judged before detailed
# routing, so the markers of the earlier passes are dropped first.
#
# Over the bank row M6 is the only horizontal layer, and its gcell edges
# there hold eight or nine tracks between the straps. With a tenth of M6
# held back, one or two edges over the banks' pin edges stayed a track over
# on every netlist tried, so the pass keeps no M6 in reserve. Where edges
# still stay over, a second and a third pass open M4 to M7 and then a tenth
# more of M2 and M3. The detailed router closed after the first two.
set block [ord::get_db_block]
set openings {{M6 0.0} {M4-M7 0.0} {M2-M3 0.10} {M2-M3 0.05}}
foreach opening $openings {
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $::env(REPORTS_DIR)/congestion_final.rpt
  set_global_routing_layer_adjustment {*}$opening
  global_route -congestion_iterations 100 -critical_nets_percentage 0 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
  if {![file exists $::env(REPORTS_DIR)/congestion_final.rpt]} {
    puts "last global routing pass without overflow, with $opening"
    break
  }
}

# the loop's reserve has served the repair
unset_clock_uncertainty -setup $::loop_clock_pins

# pin columns of the macros, for the detailed router
source $::env(RRB_ROOT)/flow/pin_columns.tcl
