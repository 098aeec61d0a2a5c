# Reserve floor ECO on the routed database of the base revision. Only the
# cells of the cone script and the new flops are placed; every cell of the
# base stays where it is, and macros, grid and clock tree are not touched.

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(RRB_THREADS)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries {slow fast}
read_db $::env(RRB_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(RRB_DONT_USE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set base_spef $::env(RRB_ECO_DIR)/base.spef
write_spef $base_spef
read_spef $base_spef

proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  get_property $path slack
}
set base_setup [worst_slack max]
puts [format "base: worst setup %.1f ps, worst hold %.1f ps" $base_setup [worst_slack min]]

set block [ord::get_db_block]
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

# spare cells of the base, which the stage keeps
proc spare_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set base_spares [spare_count]

# fillers go, and come back after the routes are repaired
source [file dirname [info script]]/fillers.tcl
set fillers [filler_masters]
remove_fillers
global_route -start_incremental

# cones, then scan flops in place of the new plain flops
source $::env(RRB_ECO_CONES)
source $::env(RRB_ROOT)/flow/scan_swap.tcl
puts "cone script: [llength $::eco_added] cells added, [llength $::eco_removed] removed"

# Each new cell starts at the mean of the placed cells it connects to. A
# few rounds reach the cells that connect only to new ones.
proc connected_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [dict get $placed [$cell getName]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $::eco_added
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set later {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set centre [connected_centre $inst $placed]
    if {$centre eq {}} {
      lappend later $name
      continue
    }
    dict set placed $name $centre
  }
  foreach name $waiting {
    if {[dict exists $placed $name]} {
      [$block findInst $name] setLocation {*}[dict get $placed $name]
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "new cells without a placed neighbour: $waiting"
}

# then each new cell moves to the mean of all the cells it connects to,
# new ones included, so that a chain of new cells spreads along its path
for {set round 0} {$round < 20} {incr round} {
  foreach name $::eco_added {
    dict set placed $name [connected_centre [$block findInst $name] $placed]
  }
}
foreach name $::eco_added {
  [$block findInst $name] setLocation {*}[dict get $placed $name]
}

source [file dirname [info script]]/chain_procs.tcl

# Each new flop takes the clock net and the scan enable of the nearest flop
# of the base on the same clock without a clock gate, and follows that flop
# in its chain.
set sources [dict create]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $base_status [$inst getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]

  # a port register's own leaf keeps its load, and so its arrival
  if {[string match clknet_port_* [$clock_net getName]]} {
    continue
  }
  if {![dict exists $sources [$clock_net getName]]} {
    dict set sources [$clock_net getName] [clock_source [$inst findITerm CLK]]
  }
  lappend candidates [list $inst [dict get $sources [$clock_net getName]]]
}
set enable_groups [dict create]
dict for {name clock} $::eco_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance ""
  foreach entry $candidates {
    lassign $entry inst source
    if {$source ne $clock} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop of the base on clock $clock for $name"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict lappend enable_groups [[$best findITerm SE] getNet] $flop

  set found [chain_terminal [[$best findITerm QN] getNet]]
  if {$found eq ""} {
    error "[$best getName] carries no scan chain on"
  }
  lassign $found onward previous
  set own [[$flop findITerm QN] getNet]
  if {$own eq "NULL"} {
    set own [odb::dbNet_create $block "[$flop getName]_qn"]
    [$flop findITerm QN] connect $own
  }
  $onward disconnect
  $onward connect $own
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $previous
  dict set ::eco_touched [$previous getName] 1
  dict set ::eco_touched [$own getName] 1
  puts "scan: $name after [$best getName] on [[[$best findITerm CLK] getNet] getName]"
}

# The new flops of one scan enable net hang on a buffer of their own, so
# that the base's enable nets keep their slew.
set index 0
dict for {enable flops} $enable_groups {
  set buffer [eco_create eco_enable_buffer_$index BUFx2_ASAP7_75t_L]
  set buffered [odb::dbNet_create $block eco_enable_net_$index]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $buffered
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $buffered
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  dict set ::eco_touched [$enable getName] 1
  puts "enable buffer: [llength $flops] flops on [$enable getName]"
  incr index
}

# An input port that the base left unread and the new logic reads gets a
# port buffer beside its pin, as every read input of the base has.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  set new_loads 0
  foreach iterm $loads {
    if {[string match eco_* [[$iterm getInst] getName]]} {
      incr new_loads
    }
  }
  if {!$new_loads} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [eco_create eco_port_buffer_$index BUFx2_ASAP7_75t_L]
  set buffered [odb::dbNet_create $block eco_port_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::eco_touched [$net getName] 1
  puts "port buffer: [$bterm getName]"
  incr index
}

# new cells placed among locked ones
proc lock_base {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_status [$inst getName]] && [dict get $::base_status [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_base LOCKED
detailed_placement

# Timing repair of the new logic at both corners, only where the ECO made
# a path worse than the base: the base cells keep their masters, the clock
# tree stays, and what the repair adds is placed among the locked cells.
# Hold ends that meet the margin get no padding, which would spend the
# instance budget on the whole block.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
repair_design
set placed_setup [worst_slack max]
set placed_hold [worst_slack min]
puts [format "placed: worst setup %.1f ps, worst hold %.1f ps" $placed_setup $placed_hold]
if {$placed_setup < min(0, $base_setup)} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_last_gasp
}

# The new cells then take the sizes that keep 50 ps on the paths they lie
# on, the loop's reserve; with the base cells untouched and sizing alone,
# no cell is added and no path of the base alone changes. The new nets have
# no extracted wires yet, so every net is estimated from the placement here.
estimate_parasitics -placement
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin 50 -sequence size -skip_last_gasp
if {$placed_hold < 15} {
  repair_timing -hold -hold_margin 15 -hold_missed_only -skip_cell_moves
}
detailed_placement

# A new cell that legalization moves far can leave its net over the slew
# limit once routed, so the new logic is repaired again from its legal
# places, with a tenth of the limit kept for the routed wires.
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
lock_base PLACED

# nets whose pins changed or moved are routed again
foreach name $::eco_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(RRB_ECO_DIR)/eco_drc.rpt -verbose 0
set final_spares [spare_count]
puts "spares: $base_spares before the ECO, $final_spares after"
if {$final_spares != $base_spares} {
  error "the ECO left [expr {$base_spares - $final_spares}] spare cells out"
}
write_verilog $::env(RRB_ECO_NETLIST)
filler_placement $fillers
global_connect
write_db $::env(RRB_ECO_ODB)
write_def $::env(RRB_ECO_DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(RRB_ECO_ODB)].spef
write_spef $spef
read_spef $spef
puts [format "after the ECO: worst setup %.1f ps, worst hold %.1f ps" [worst_slack max] [worst_slack min]]
