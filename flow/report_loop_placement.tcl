# Where the accept, allocate and complete loop's cells stand: the spread of
# the loop unit, the stages of its worst path with their wires, and the
# spare clusters near its critical cells. RRB_PATH_FROM and RRB_PATH_TO
# name a path to report as well, RRB_POSITIONS_OUT writes the loop cells'
# centers and RRB_POSITIONS_IN compares them with an earlier layout's.

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries slow
read_db $::env(RRB_ODB)
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(RRB_SPEF)]} {
  read_spef $::env(RRB_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# spread of a group of cells around its centroid
proc spread {label insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $insts]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set sum 0.0
  foreach x $xs y $ys {
    set sum [expr {$sum + abs($x - $mean_x) + abs($y - $mean_y)}]
  }
  puts [format "%-22s %5d cells, centroid %6.1f %5.1f um, mean distance %5.1f um, x %6.1f to %6.1f, y %5.1f to %5.1f (5%% to 95%%)" \
    $label $count $mean_x $mean_y [expr {$sum / $count}] \
    [percentile $xs 0.05] [percentile $xs 0.95] [percentile $ys 0.05] [percentile $ys 0.95]]
  return [list $mean_x $mean_y]
}

# loop unit by block
set loop_cells {}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_loop.* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend loop_cells $inst
  set parts [split $name .]
  set group [expr {[string match u_* [lindex $parts 1]] ? [lindex $parts 1] : "u_loop"}]
  dict lappend groups $group $inst
}
spread u_loop $loop_cells
foreach group [lsort [dict keys $groups]] {
  spread "  $group" [dict get $groups $group]
}

# cells on the loop's near-critical paths, repair buffers included
source [file dirname [info script]]/loop_registers.tcl
set loop_ends [loop_registers D]
set paths [find_timing_paths -path_delay max -to $loop_ends -sort_by_slack \
  -group_path_count 400 -endpoint_path_count 4]
set worst_slack [get_property [lindex $paths 0] slack]
set critical [dict create]
foreach path $paths {
  if {[get_property $path slack] > $worst_slack + 40.0} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL"} {
      dict set critical [$inst getName] $inst
    }
  }
}
set critical_center [spread "within 40 ps of worst" [dict values $critical]]

# stages of a path: cell, place, net length, fanout
proc report_stages {path} {
  set previous {}
  set hops 0.0
  set wires 0.0
  set routed 0.0
  set stages 0
  set cell_delay 0.0
  set arrival_in 0.0
  puts [format "path %s to %s, slack %.1f ps" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    if {[get_property $pin direction] eq "input"} {
      set arrival_in $arrival
      continue
    }
    set place [center $inst]
    set hop [expr {[llength $previous] ? [distance $previous $place] : 0.0}]
    set net [[$::block findITerm [get_full_name $pin]] getNet]
    set box [$net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / double($::dbu)}]
    set length 0.0
    if {[$net getWire] ne "NULL"} {
      set length [expr {[[$net getWire] getLength] / double($::dbu)}]
    }
    set delay [expr {$arrival - $arrival_in}]
    puts [format "  %-46s %-22s %6.1f %5.1f  hop %5.1f  net %5.1f  routed %5.1f  fanout %2d  %5.1f ps" \
      [$inst getName] [[$inst getMaster] getName] {*}$place $hop $hpwl $length \
      [expr {[llength [$net getITerms]] - 1}] $delay]
    set hops [expr {$hops + $hop}]
    set wires [expr {$wires + $hpwl}]
    set routed [expr {$routed + $length}]
    set cell_delay [expr {$cell_delay + $delay}]
    set previous $place
    incr stages
  }
  puts [format "  %d stages, %.1f ps at their outputs, hops %.1f um, nets %.1f um (bounding boxes), routed %.1f um" \
    $stages $cell_delay $hops $wires $routed]
}
report_stages [lindex $paths 0]
if {[info exists ::env(RRB_PATH_FROM)]} {
  set named [find_timing_paths -path_delay max -from [get_pins $::env(RRB_PATH_FROM)] \
    -to [get_pins $::env(RRB_PATH_TO)]]
  report_stages [lindex $named 0]
}

# spare clusters near the critical cells and what stands in them
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+?)_[a-z0-9]+_\d+$} [$inst getName] -> label]} {
    dict lappend clusters $label $inst
  }
}
dict for {label spares} $clusters {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set strong 0
  foreach inst $spares {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    if {[regexp {BUFx4|_SL$} [[$inst getMaster] getName]]} {
      incr strong
    }
  }
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {[distance $middle $critical_center] > 80.0} {
    continue
  }
  set inside 0
  set near 0
  dict for {name inst} $critical {
    lassign [center $inst] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr inside
    }
    if {$x >= $x0 - 5 && $x <= $x1 + 5 && $y >= $y0 - 5 && $y <= $y1 + 5} {
      incr near
    }
  }
  puts [format "spare cluster %-8s %3d cells (%d strong) in %.1f %.1f to %.1f %.1f um, %.1f um from the critical centroid, %d critical cells inside, %d within 5 um" \
    $label [llength $spares] $strong $x0 $y0 $x1 $y1 [distance $middle $critical_center] $inside $near]
}

# the loop cells' centers, and their moves against an earlier layout
if {[info exists ::env(RRB_POSITIONS_OUT)]} {
  set out [open $::env(RRB_POSITIONS_OUT) w]
  foreach inst $loop_cells {
    puts $out "[$inst getName] [center $inst]"
  }
  dict for {name inst} $critical {
    if {![string match u_loop.* $name]} {
      puts $out "$name [center $inst]"
    }
  }
  close $out
}
if {[info exists ::env(RRB_POSITIONS_IN)]} {
  set earlier [open $::env(RRB_POSITIONS_IN)]
  set moves {}
  set critical_moves {}
  set missing 0
  foreach line [split [read $earlier] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    set move [distance [list $x $y] [center $inst]]
    lappend moves $move
    if {[dict exists $critical $name]} {
      lappend critical_moves $move
    }
  }
  close $earlier
  foreach {label list} [list "loop cells" $moves "critical cells" $critical_moves] {
    if {![llength $list]} {
      continue
    }
    set over [llength [lmap move $list {expr {$move > 1.0 ? 1 : [continue]}}]]
    puts [format "%s against %s: %d found, %d gone, mean move %.2f um, median %.2f, 95%% %.2f, largest %.2f, %d over 1 um" \
      $label [file tail $::env(RRB_POSITIONS_IN)] [llength $list] $missing \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [percentile $list 0.5] \
      [percentile $list 0.95] [percentile $list 1.0] $over]
  }
}

# Behind a clock tree the repairs time the loop with propagated clocks,
# where the ideal figure above leaves out the tree's skew.
if {[info exists ::env(RRB_SPEF)]} {
  set_propagated_clock [all_clocks]
  set worst [lindex [find_timing_paths -path_delay max -to $loop_ends -sort_by_slack -group_path_count 1] 0]
  puts [format "propagated clocks: loop worst slack %.1f ps from %s to %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay max -to $loop_ends -group_path_count 1 -format full_clock -digits 1
}
