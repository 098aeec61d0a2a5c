# Failing setup endpoints of a layout at the slow corner, grouped by class:
# the startpoint's unit and the endpoint's register, indices dropped. With
# RRB_SPEF the wires come from extraction, else from the placement.

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries slow
read_db $::env(RRB_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(RRB_SPEF)]} {
  read_spef $::env(RRB_SPEF)
} else {
  estimate_parasitics -placement
}

proc class_name {name} {
  regsub -all {\[[0-9]+\]} $name "" name
  regsub -all {_[0-9]+$} $name "" name
  regsub {/[A-Z0-9]+$} $name "" name
  return $name
}

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 end-1] .]
  }
  return [lindex $parts 0]
}

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts "failing endpoints: [llength $paths]"
set classes [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of [class_name $start]] -> [class_name $end]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack $start $end]
  }
  lassign [dict get $classes $key] count worst first_start first_end
  dict set classes $key [list [expr {$count + 1}] $worst $first_start $first_end]
}
dict for {key entry} $classes {
  lassign $entry count worst start end
  puts [format "class %4d endpoints, worst %7.1f ps: %s (worst from %s to %s)" $count $worst $key $start $end]
}
