# Checks of a placed database, run by the CI flow: every endpoint is
# constrained, every object that the constraints name exists and every
# exception meets a path, every macro is legal, and every supply pin is
# connected (check_grid.tcl holds the grid of the floorplan). Prints one
# line per fault and exits 1 if any.

set platform $::env(PLATFORM_DIR)
foreach corner {slow fast} {
  lappend corners $corner
}
define_corners {*}$corners
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2[12]*.lib*] {
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_2[12]*.lib*] {
  read_liberty -corner fast $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}
read_db $::env(RRB_ODB)

set faults 0
proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

# queries that find nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

foreach sdc $::env(RRB_SDC_FILES) {
  set ::unmatched {}
  read_sdc $sdc
  foreach query $::unmatched {
    fault "$sdc: $query matches nothing"
  }

  # endpoints without a constraint, clocks, loops
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  # Messages of the library readers that the first timing update prints
  # are not findings of check_setup. The spare flops have their clock pins
  # tied, so they are the only unclocked registers allowed.
  set unclocked 0
  set spare_clocks 0
  foreach line [split [string trim $report] "\n"] {
    set text [string trim $line]
    if {![string length $text] || [string match {\[*} $line]} {
      continue
    }
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $text -> unclocked]} {
      continue
    }
    if {[regexp {^spare_\w+_flop_\d+/CLK$} $text]} {
      incr spare_clocks
      continue
    }
    fault "$sdc: $text"
  }
  if {$unclocked != $spare_clocks} {
    fault "$sdc: $unclocked unclocked register pins, of which $spare_clocks are spare flops"
  }
  puts "$sdc: $spare_clocks spare flops unclocked"

  # each exception meets a path
  foreach {from to} {clk hclk hclk clk} {
    if {![llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]]} {
      fault "$sdc: the crossing bound from $from to $to meets no path"
    }
  }
  foreach port {rst_n hrst_n} {
    if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
      fault "$sdc: the bound on $port meets no path"
    }
  }
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fault "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [llength $boxes]"

# spare gates, their ties and tie nets are dont_touch; the flops are not
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spares
  if {![string match SDF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    fault "spare [$inst getName] is not dont_touch"
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_*_net [$net getName]] && ![$net isDoNotTouch]} {
    fault "tie net [$net getName] is not dont_touch"
  }
}
puts "spare cells checked: $spares"

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins are not connected"
}

puts "placed checks: $faults faults"
exit [expr {$faults ? 1 : 0}]
