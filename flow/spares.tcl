# Spare cells for metal-only changes, placed after global placement in
# clusters found from the floorplan and the placed registers, and
# legalized with the rest. Every input is tied low and every output is
# left open. Gates and ties are dont_touch; the flops are not, because the
# tree builder stops on a dont_touch flop, and they stay off the clock tree
# and the scan chains since their clock and scan pins are tied.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# plan
set plan [open $::env(RRB_ROOT)/flow/spares.txt]
set spare_cells {}
set spare_clusters {}
foreach line [split [read $plan] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch [lindex $words 0] {
    mixes { set mix_names [lrange $words 1 end] }
    cell { lappend spare_cells [lrange $words 1 end] }
    tie { lassign [lrange $words 1 end] tie_master tie_fanout }
    reach { }
    cluster { lappend spare_clusters [lrange $words 1 end] }
  }
}
close $plan

# bank row and loop channel
set banks {}
set files {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {$master eq "fakeram_256x128"} {
    lappend banks $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend files $inst
  }
}
set bank_edges {}
foreach inst $banks {
  lappend bank_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set bank_edges [lsort -integer -index 0 $bank_edges]
set bank_bottom [[[lindex $banks 0] getBBox] yMin]
set bank_top [[[lindex $banks 0] getBBox] yMax]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_west [$core xMin]
set channel_east [$core xMax]
foreach inst $files {
  set box [$inst getBBox]
  if {[$box xMax] < $center_x} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}

# A point inside a macro or its halo moves to the nearest side outside it.
set keepout [expr {3 * $dbu}]
proc outside_macros {x y macros keepout core} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst $macros {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $keepout}]
      set x1 [expr {[$box xMax] + $keepout}]
      set y0 [expr {[$box yMin] - $keepout}]
      set y1 [expr {[$box yMax] + $keepout}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set best {}
      foreach choice [lsort -real -index 0 $choices] {
        lassign $choice distance cx cy
        if {$cx > [$core xMin] && $cx < [$core xMax] && $cy > [$core yMin] && $cy < [$core yMax]} {
          set best [list $cx $cy]
          break
        }
      }
      lassign $best x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# cluster positions
set sites {}
foreach cluster $spare_clusters {
  lassign $cluster name count mix where
  for {set index 0} {$index < $count} {incr index} {
    if {$where eq "band"} {
      set pitch [expr {([$core xMax] - [$core xMin]) / double($count)}]
      set x [expr {[$core xMin] + ($index + 0.5) * $pitch}]
      if {$name eq "north"} {
        set y [expr {($bank_top + [$core yMax]) / 2.0}]
      } else {
        set y [expr {([$core yMin] + $bank_bottom) / 2.0}]
      }
    } elseif {$where eq "pairs"} {
      set pair [lrange $bank_edges [expr {2 * $index}] [expr {2 * $index + 1}]]
      set x [expr {([lindex $pair 0 1] + [lindex $pair 1 0]) / 2.0}]
      set y [expr {($bank_bottom + $bank_top) / 2.0}]
    } elseif {$where eq "channel"} {
      set x [expr {($channel_west + $channel_east) / 2.0}]
      set y [expr {$bank_bottom + ($index + 1) * ($bank_top - $bank_bottom) / double($count + 1)}]
    } else {
      set members {}
      foreach inst [$block getInsts] {
        if {[string match $where [$inst getName]]} {
          set box [$inst getBBox]
          lappend members [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
      }
      if {[llength $members] < $count} {
        error "spare cluster $name: [llength $members] instances match $where"
      }
      set members [lsort -real -index 0 $members]
      set first [expr {$index * [llength $members] / $count}]
      set last [expr {($index + 1) * [llength $members] / $count - 1}]
      set sum_x 0.0
      set sum_y 0.0
      foreach member [lrange $members $first $last] {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set x [expr {$sum_x / ($last - $first + 1)}]
      set y [expr {$sum_y / ($last - $first + 1)}]
    }
    set label [expr {$count > 1 ? "$name$index" : $name}]
    lappend sites [list $label $mix {*}[outside_macros $x $y $macros $keepout $core]]
  }
}

# cells of each cluster, eight rows high around its position
set spare_count 0
set tie_count 0
set untouched {}
set tie_nets {}
foreach site $sites {
  lassign $site label mix x y
  set column [lsearch $mix_names $mix]
  set names {}
  foreach cell $spare_cells {
    lassign $cell function master_name
    set count [lindex $cell [expr {2 + $column}]]
    for {set index 0} {$index < $count} {incr index} {
      lappend names [list spare_${label}_${function}_$index $master_name]
    }
  }
  set row_x [lrepeat 8 [expr {$x - 2 * $dbu}]]
  set ties 0
  set tie_net {}
  set tie_loads $tie_fanout
  set slot 0
  foreach entry $names {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    set row [expr {$slot % 8}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [lindex $row_x $row] [expr {$y + ($row - 4) * $row_height}]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
    incr slot
    incr spare_count
    if {![string match SDF* $master_name]} {
      lappend untouched $inst
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tie_loads == $tie_fanout} {
        set tie_name spare_${label}_tie_$ties
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
        $tie setLocation [expr {$x - 3 * $dbu}] [expr {$y + ($ties % 8 - 4) * $row_height}]
        $tie setPlacementStatus PLACED
        lappend untouched $tie
        set tie_net [odb::dbNet_create $block ${tie_name}_net]
        foreach tie_term [$tie getITerms] {
          if {[$tie_term isOutputSignal]} {
            $tie_term connect $tie_net
          }
        }
        lappend tie_nets $tie_net
        incr ties
        incr tie_count
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }
  puts [format "spare cluster %s (%s) at %.1f %.1f um: %d cells, %d ties" $label $mix \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $names] $ties]
}
global_connect

# dont_touch once connected, since a dont_touch cell takes no new connection
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spare cells: $spare_count spares and $tie_count ties in [llength $sites] clusters"
