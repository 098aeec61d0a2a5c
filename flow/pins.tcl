# Ingress pins stand over the center of the north edge, readout,
# descriptor and credit pins below the center of the south edge, and
# AHB, clocks, resets and scan on the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set center_x [expr {($die_x0 + $die_x1) / 2.0}]

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set north [ports_named {ing_*}]
set south [ports_named {dma_* qm_*}]
set west [ports_named {ahb_* clk hclk rst_n hrst_n scan_*}]

# Each region is twice the width that its pins need at two M5 tracks each.
proc span {count} {
  expr {max(20.0, 2 * $count * 2 * 0.048)}
}

set north_half [expr {[span [llength $north]] / 2.0}]
set south_half [expr {[span [llength $south]] / 2.0}]
set_io_pin_constraint -pin_names $north \
  -region top:[expr {$center_x - $north_half}]-[expr {$center_x + $north_half}]
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$center_x - $south_half}]-[expr {$center_x + $south_half}]
set_io_pin_constraint -pin_names $west -region left:*
puts "pins: [llength $north] north, [llength $south] south, [llength $west] west"
