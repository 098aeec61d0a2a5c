# Reserve floor ECO in metal alone, on the routed database of the level.
# Every cell keeps its master and place: the cones are wired from spare
# cells, and only the touched nets are routed again.

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(RRB_THREADS)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries {slow fast}
read_db $::env(RRB_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set ::metal_touched [dict create]
set ::metal_used [dict create]
set ::metal_flops [dict create]
set ::metal_changes {}
set cell_count [llength [$block getInsts]]

global_route -start_incremental

# plan commands
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::metal_touched [$net getName] 1
  }
}

proc plan_net {kind name} {
  set net [$::block findNet $name]
  if {$kind eq "base"} {
    if {$net eq "NULL"} {
      error "no net $name in the base"
    }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# a spare leaves its tie nets; inputs that the plan leaves out stay tied
proc release_spare {name} {
  if {![string match spare_* $name]} {
    error "$name is not a spare cell"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  if {[dict exists $::metal_used $name]} {
    error "spare $name taken twice"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  return $inst
}

proc connect_pin {inst pin kind name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set net [plan_net $kind $name]
  $iterm connect $net
  touch $net
}

proc metal_gate {spare takes args} {
  set inst [release_spare $spare]
  foreach connection $args {
    lassign $connection pin kind name
    connect_pin $inst $pin $kind $name
  }
  dict set ::metal_used $spare $takes
}

proc metal_flop {spare register clock args} {
  set inst [release_spare $spare]
  foreach connection $args {
    lassign $connection pin kind name
    connect_pin $inst $pin $kind $name
  }
  dict set ::metal_used $spare $register
  dict set ::metal_flops $spare [list $register $clock]
}

proc metal_move {name pin kind net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  connect_pin $inst $pin $kind $net_name
  lappend ::metal_changes [list $name $pin cone]
}

# gates that the cones leave without loads keep every connection
proc metal_dead {name} {
  if {[$::block findInst $name] eq "NULL"} {
    error "no instance $name in the base"
  }
  lappend ::metal_dead $name
}
set ::metal_dead {}

source $::env(RRB_METAL_PLAN)
puts "plan: [dict size $::metal_used] spares taken, [llength $::metal_changes] base pins moved, [llength $::metal_dead] base gates left without loads"

source [file dirname [info script]]/chain_procs.tcl

# a net that carries the chain alone: scan inputs, scan_out, and repeaters
# whose outputs carry the chain alone
proc chain_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set after [[[$iterm getInst] findITerm Y] getNet]
    if {$after eq "NULL" || ![chain_only $after]} {
      return 0
    }
  }
  return 1
}

# the first cell or port that carries the chain on from a scan output: a
# repeater that drives a long hop and nothing but the chain stays in front
# of it, so that the spare drives the repeater and not the hop
proc chain_hop {net} {
  set found [chain_terminal $net]
  if {$found eq "" || [lindex $found 1] eq $net} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set after [[[$iterm getInst] findITerm Y] getNet]
    if {$after ne "NULL" && [chain_terminal $after] ne "" && [chain_only $after]} {
      return [list $iterm $net]
    }
  }
  return $found
}

proc place_of {term} {
  if {![catch {$term getInst} inst]} {
    return [$inst getLocation]
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

# leaf candidates: flops of the base on an ungated leaf of each clock, but
# port registers' own leaves and synchronizers' first stages
set sources [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [string match clknet_port_* [$clock_net getName]]} {
    continue
  }
  if {[string match *stage1* $name]} {
    continue
  }
  if {![dict exists $sources [$clock_net getName]]} {
    dict set sources [$clock_net getName] [clock_source [$inst findITerm CLK]]
  }
  lassign [dict get $sources [$clock_net getName]] port gated
  if {$gated || $port eq ""} {
    continue
  }
  lappend candidates [list $inst $port]
}

proc nearest_flops {flop clock} {
  lassign [$flop getLocation] x y
  set ranked {}
  foreach entry $::candidates {
    lassign $entry inst port
    if {$port ne $clock} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
  }
  return [lsort -integer -index 0 $ranked]
}

# same-clock flops that launch into a flop or capture from it
proc neighbours {flop clock} {
  set name [$flop getName]
  set found [dict create]
  set pins [concat [get_fanin -to [get_pins $name/D] -flat -startpoints_only] \
    [get_fanout -from [get_pins $name/QN] -flat -endpoints_only]]
  foreach pin $pins {
    if {![catch {get_full_name [get_cells -of_objects $pin]} cell]} {
      dict set found $cell 1
    }
  }
  set same {}
  foreach other [dict keys $found] {
    if {$other eq $name} {
      continue
    }
    set inst [$::block findInst $other]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[lindex [clock_source [$inst findITerm CLK]] 0] eq $clock} {
      lappend same $other
    }
  }
  return $same
}

proc clock_arrivals {name} {
  set pin [get_pins $name/CLK]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# the worst arrival gap between a flop and its neighbours, late and early
proc arrival_gap {name others} {
  lassign [clock_arrivals $name] late early
  set gap 0
  set text [format "%s %.1f/%.1f:" $name $late $early]
  foreach other $others {
    lassign [clock_arrivals $other] other_late other_early
    set gap [expr {max($gap, abs($late - $other_late), abs($early - $other_early))}]
    append text [format " %s %+.1f/%+.1f" $other [expr {$other_late - $late}] [expr {$other_early - $early}]]
  }
  puts "arrivals: $text"
  return $gap
}

# Each spare flop takes the leaf, among those of the nearest candidate
# flops, with the least arrival gap to its neighbours, the first within the
# window if there is one; a gap over the window is reported and left to the
# check after routing, which times each corner on its own parasitics. It
# takes the scan enable of the leaf's flop and follows it in its chain.
set window $::env(RRB_LEAF_WINDOW)
dict for {spare entry} $::metal_flops {
  lassign $entry register clock
  set flop [$block findInst $spare]
  set clock_pin [$flop findITerm CLK]
  set tie [$clock_pin getNet]
  touch $tie
  set tried {}
  set best ""
  foreach ranked [nearest_flops $flop $clock] {
    set other [lindex $ranked 1]
    set leaf [[$other findITerm CLK] getNet]
    if {[lsearch -exact $tried [$leaf getName]] >= 0} {
      continue
    }
    lappend tried [$leaf getName]
    if {[llength $tried] > 12} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $leaf
    estimate_parasitics -placement
    set others [neighbours $flop $clock]
    set gap [arrival_gap $spare $others]
    puts [format "leaf: %s on %s, %d neighbours, gap %.1f ps" $spare [$leaf getName] [llength $others] $gap]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other $leaf]
    }
    if {$gap <= $window} {
      break
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock for $spare ($register)"
  }
  lassign $best gap chosen leaf
  $clock_pin disconnect
  $clock_pin connect $leaf
  touch $leaf
  if {$gap > $window} {
    puts [format "leaf window: %s (%s) on %s is %.1f ps from a neighbour, over %s ps" $spare $register [$leaf getName] $gap $window]
  }
  # the flop of that leaf after which the spare adds the least wire: to
  # its scan output and on to the next hop of its chain
  lassign [$flop getLocation] x y
  set least ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    set name [$other getName]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$other getMaster] getName]] \
        || [string match spare_* $name] || [string match *stage1* $name]} {
      continue
    }
    set hop [chain_hop [[$other findITerm QN] getNet]]
    if {$hop eq ""} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    lassign [place_of [lindex $hop 0]] next_x next_y
    set cost [expr {abs($other_x - $x) + abs($other_y - $y) + abs($next_x - $x) + abs($next_y - $y)}]
    if {$least eq "" || $cost < [lindex $least 0]} {
      set least [list $cost $other $hop]
    }
  }
  if {$least eq ""} {
    error "no flop on [$leaf getName] carries a chain on for $spare"
  }
  lassign $least cost chosen found
  connect_pin $flop SE base [[[$chosen findITerm SE] getNet] getName]

  lassign $found onward previous
  set own [[$flop findITerm QN] getNet]
  if {![catch {$onward getInst} next]} {
    lappend ::metal_changes [list [$next getName] [[$onward getMTerm] getName] chain]
    if {[$next findITerm CLK] ne "NULL" && ![string match spare_* [$next getName]]} {
      lappend others [$next getName]
    }
  }
  $onward disconnect
  $onward connect $own
  touch $own
  connect_pin $flop SI base [$previous getName]
  dict set ::metal_flops $spare [list $register $clock [$leaf getName] [$chosen getName] $others]
  puts "scan: $spare ($register) after [$chosen getName] on [$leaf getName]"
}

# what stays spare is dont_touch again, tie nets included
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $::metal_used $name] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# touched nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $::metal_touched] {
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
detailed_route -output_drc $::env(RRB_METAL_DIR)/metal_drc.rpt -verbose 0

if {[llength [$block getInsts]] != $cell_count} {
  error "cell count changed: $cell_count before, [llength [$block getInsts]] after"
}
write_verilog $::env(RRB_METAL_NETLIST)
write_db $::env(RRB_METAL_ODB)
write_def $::env(RRB_METAL_DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(RRB_METAL_ODB)].spef

# the stage's record
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $::env(RRB_METAL_DIR)/connections.json w]
puts $out "\{\"flops\": \["
set first 1
dict for {spare entry} $::metal_flops {
  lassign $entry register clock leaf after others
  set names {}
  foreach other $others {
    lappend names [json_string $other]
  }
  puts $out "[expr {$first ? {} : {,}}]\{\"instance\": [json_string $spare], \"register\": [json_string $register], \"clock\": [json_string $clock], \"leaf\": [json_string $leaf], \"after\": [json_string $after], \"neighbours\": \[[join $names {, }]\]\}"
  set first 0
}
puts $out "\], \"base_changes\": \["
set first 1
foreach change $::metal_changes {
  lassign $change name pin reason
  puts $out "[expr {$first ? {} : {,}}]\{\"instance\": [json_string $name], \"pin\": [json_string $pin], \"reason\": [json_string $reason]\}"
  set first 0
}
puts $out "\], \"rerouted\": $rerouted\}"
close $out
puts "metal-only stage: [dict size $::metal_used] spares used, $rerouted nets routed again, no cell added"
