# Timing of the metal-only layout at one corner and in one mode, in a
# session that reads that corner's libraries and the layout's own
# parasitics alone. At the slow corner it gives setup, at the fast one
# hold, and the clock arrival at each spare flop and its neighbours.

source [file dirname [info script]]/corner_libs.tcl
set corner $::env(RRB_CORNER)
read_corner_libraries [list $corner]
read_db $::env(RRB_ODB)
set ::clock_tree_built 1

# the wires first: the port budgets take their reference register from the
# clock arrivals when the constraints are read
read_spef $::env(RRB_SPEF)
read_sdc $::env(RRB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
puts [format "metal report: %s corner, mode %s, worst %s %.1f ps" $corner $::env(RRB_MODE) $check \
  [get_property $path slack]]
report_checks -path_delay $side -group_path_count 10 -format end
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout}

# spare cells on the worst paths
set shown 0
foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 200] {
  if {[get_property $path slack] > ($corner eq "slow" ? 50 : 15)} {
    break
  }
  set spares {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell] && [lsearch -exact $spares $cell] < 0} {
      lappend spares $cell
    }
  }
  if {[llength $spares]} {
    puts [format "near the margin through spares: %.1f ps to %s through %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [join $spares { }]]
    incr shown
  }
}
puts "paths near the margin through spares: $shown"

# pins near the library's slew and load limits, with a tenth of margin,
# for the repeaters of the next assignment
if {[info exists ::env(RRB_SLEW_MARGIN)]} {
  set_max_transition $::env(RRB_SLEW_MARGIN) [current_design]
  puts "pins near the limits:"
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  puts "end of the pins near the limits"
}

if {[info exists ::env(RRB_ARRIVAL_NAMES)]} {
  set file [open $::env(RRB_ARRIVAL_NAMES)]
  set names [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set names $name 1
  }
  close $file
  set out [open $::env(RRB_ARRIVALS) w]
  puts $out "\{"
  set first 1
  foreach name [lsort [dict keys $names]] {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    puts -nonewline $out [format "%s \"%s\": %.2f" [expr {$first ? "" : ",\n"}] \
      [string map {\\ \\\\ \" \\\"} $name] $arrival]
    set first 0
  }
  puts $out "\n\}"
  close $out
}
