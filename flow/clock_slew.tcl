# Clock slew of the routed block at the typical corner, where sign-off holds
# every clock pin to 60 ps. A leaf net whose sinks lie on both sides of a
# macro column is routed over it on the upper layers, and its far sinks can
# pass the limit. Those sinks get a buffer of their own, placed among them,
# ahead of the timing ECO, which then repairs what the extra latency moves.
# The database is written back in place.

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries typical
read_db $::env(RRB_ODB)
source [file dirname [info script]]/via_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl
set spef [file rootname $::env(RRB_ODB)]_clock.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# register clock pins over the limit, by leaf net, with 10 ps in hand
# (sign-off holds the macros' clock pins to their own limits)
set limit 50.0
proc register_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend slews [list $pin [get_property $pin slew_max]]
    }
  }
  return $slews
}
set over {}
set worst 0.0
foreach entry [register_slews] {
  lassign $entry pin slew
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts [format "clock slew: worst %.1f ps at the typical corner, %d leaf nets with sinks over %.0f ps" \
  $worst [dict size $over] $limit]
if {![dict size $over]} {
  exit
}

source [file dirname [info script]]/fillers.tcl
set fillers [filler_masters]
remove_fillers
global_route -start_incremental

set index 0
dict for {net pins} $over {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
  }
  set count [llength $pins]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  puts [format "clock slew: %s, %d sinks over, buffer at %.1f %.1f" $net $count $x $y]
  insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name clock_split_$index -net_name clock_split_net_$index
  incr index
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(RRB_ODB)]_clock_drc.rpt -verbose 0
filler_placement $fillers
global_connect
write_db $::env(RRB_ODB)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set worst 0.0
foreach entry [register_slews] {
  set worst [expr {max($worst, [lindex $entry 1])}]
}
puts [format "clock slew: worst %.1f ps at the typical corner after the split" $worst]
