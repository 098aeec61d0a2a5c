# macros onto the register tree

# A leaf net qualifies if it reaches the clock port through buffers and an
# even number of inverters, never through a clock gate.
proc ungated_leaf {net port} {
  set ::leaf_trace {}
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    lappend ::leaf_trace [[$cell getMaster] getName]
    set master [[$cell getMaster] getName]
    if {[string match *INV* $master]} {
      incr inverted
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    # a clock gate has an enable beside its clock
    if {[llength $inputs] != 1} {
      return 0
    }
    set input [lindex $inputs 0]
    set net [$input getNet]
  }
  return 0
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

proc port_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  error "no clock port behind [$net getName]"
}

set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match SDFH* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  dict set leaves [$net getName] $net
}

# Each macro gets a clock buffer of its own at its clock pin, a copy of the
# nearest ungated leaf driver fed from that driver's own input. A macro
# clock pin loads 25 fF, thirty flops' worth, so hung on a leaf it would
# slow that leaf and arrive 25 to 80 ps after the registers it talks to,
# which costs hold buffers on its inputs.
set index 0
set copies [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm source
  set inst [$iterm getInst]
  if {![dict exists $copies [$inst getName]]} {
    set port [port_of [$block findNet $source]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {name net} $leaves {
      set location [driver_location $net]
      if {[llength $location] < 3 || ![ungated_leaf $net $port]} {
        continue
      }
      lassign $location found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set sample [lindex [dict values $leaves] 0]
      ungated_leaf $sample $port
      error "no ungated leaf of $port for [$inst getName]; [$sample getName] reaches it through $::leaf_trace"
    }
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal]} {
        break
      }
    }
    set leaf_cell [$driver getInst]
    foreach input [$leaf_cell getITerms] {
      if {[$input isInputSignal]} {
        break
      }
    }
    set copy [odb::dbInst_create $block [$leaf_cell getMaster] "clkbuf_macro_$index"]
    set copy_net [odb::dbNet_create $block "clknet_macro_$index"]
    $copy_net setSigType CLOCK
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin [$copy getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect [$input getNet]
      } elseif {[$pin isOutputSignal]} {
        $pin connect $copy_net
      }
    }
    dict set copies [$inst getName] $copy_net
    puts "[$inst getName] clocked by [$copy getName], a copy of [$leaf_cell getName]"
    incr index
  }
  $iterm connect [dict get $copies [$inst getName]]
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
estimate_parasitics -placement

# A copy that still arrives late, from a long wire or its heavier load, is
# fed one level higher up the same branch, at most twice.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc feeding_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        return ""
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

set late_limit 15.0
for {set round 0} {$round < 2} {incr round} {
  set mean [mean_register_arrival clk]
  set moved 0
  dict for {name copy_net} $copies {
    set macro [$block findInst $name]
    foreach iterm [$copy_net getITerms] {
      if {[$iterm getInst] eq $macro} {
        set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset <= $late_limit} {
      continue
    }
    foreach iterm [$copy_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set copy [$iterm getInst]
      }
    }
    foreach input [$copy getITerms] {
      if {[$input isInputSignal]} {
        break
      }
    }
    set higher [feeding_net [$input getNet]]
    if {$higher eq ""} {
      continue
    }
    $input disconnect
    $input connect $higher
    puts [format "%s was %+.1f ps from the mean, now fed from %s" $name $offset [$higher getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival, and a port register may
# stand at most 5% of the period (62.5 ps) from it. The branches to the far
# north-east corner arrive 80 ps after the mean, and the descriptor output
# registers stand there. Port registers more than 40 ps late move to a
# copy of their leaf driver placed among them and fed from the first net up
# the same branch whose driver output comes 30 ps (about the copy's own
# delay) before the mean.
set port_late 40.0
set copy_delay 30.0
proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return ""
}
set mean [mean_register_arrival clk]
set port_registers [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set late [dict create]
foreach cell [lsort -unique $port_registers] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || ![ungated_leaf [$clock_iterm getNet] clk]} {
    continue
  }
  if {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - $mean > $port_late} {
    dict lappend late [[$clock_iterm getNet] getName] $clock_iterm
  }
}
set index 0
dict for {name iterms} $late {
  set leaf [$block findNet $name]
  set source ""
  set net $leaf
  for {set level 0} {$level < 8} {incr level} {
    set net [feeding_net $net]
    if {$net eq ""} {
      break
    }
    set arrival [driver_arrival $net]
    if {$arrival ne "" && $arrival <= $mean - $copy_delay} {
      set source $net
      break
    }
  }
  if {$source eq ""} {
    continue
  }
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      break
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_port_$index"]
  set copy_net [odb::dbNet_create $block "clknet_port_$index"]
  $copy_net setSigType CLOCK
  $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  foreach pin [$copy getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $source
    } elseif {[$pin isOutputSignal]} {
      $pin connect $copy_net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "[llength $iterms] late port registers of $name onto [$copy getName], fed from [$source getName]"
  incr index
}
if {$index} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_clock_latency -clock clk
repair_timing_helper
detailed_placement
