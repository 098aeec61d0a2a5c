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

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc new_driver {block master name x y} {
  set inst [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $inst $net]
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
    lassign [new_driver $block [$leaf_cell getMaster] macro_$index $x $y] copy copy_net
    [input_of $copy] connect [[input_of $leaf_cell] getNet]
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
    set input [input_of $copy]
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
# stand at most 5% of the period from it (55.6 ps on the grade). Left on
# the leaves that the tree builder gives them, the port registers moved by
# 20 ps with every new placement. The ones on ungated leaves are therefore
# taken off those leaves and given leaves of their own, one for each
# interface and group of neighbours. Each new leaf driver is a buffer, or
# an inverter where it takes the opposite phase, on the branch above the
# group's nearest old leaf. Its feed point and size are the ones whose
# measured arrival at its registers lies nearest the mean.
proc interface_of {port} {
  regsub {\[[0-9]+\]$} [get_name $port] {} name
  join [lrange [split $name _] 0 1] _
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the leaf and the nets up its branch, each with its phase against the leaf
proc branch_nets {net depth} {
  set nets {}
  set inverted 0
  for {set level 0} {$level < $depth} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend nets [list $net [expr {$inverted % 2}]]
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match *INV* [[$cell getMaster] getName]]} {
      incr inverted
    }
    set net [lindex $inputs 0]
  }
  return $nets
}

proc worst_offset {pins mean} {
  set worst 0.0
  foreach pin $pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc sink_pins {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# port registers by interface
set interface_inputs [dict create]
foreach port [all_inputs -no_clocks] {
  dict lappend interface_inputs [interface_of $port] $port
}
set interface_outputs [dict create]
foreach port [all_outputs] {
  dict lappend interface_outputs [interface_of $port] $port
}
set members [dict create]
set taken [dict create]
foreach interface [lsort -unique [concat [dict keys $interface_inputs] [dict keys $interface_outputs]]] {
  set cells {}
  if {[dict exists $interface_inputs $interface]} {
    lappend cells {*}[get_fanout -from [dict get $interface_inputs $interface] -endpoints_only -only_cells]
  }
  if {[dict exists $interface_outputs $interface]} {
    lappend cells {*}[get_fanin -to [dict get $interface_outputs $interface] -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $taken $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || ![ungated_leaf [$clock_iterm getNet] clk]} {
      continue
    }
    dict set taken $name 1
    dict lappend members $interface $clock_iterm
  }
}

# Neighbours share a leaf while its registers span at most 30 um each way
# and number at most 16, about what one leaf of the tree drives.
set span_limit [expr {30 * [$block getDbUnitsPerMicron]}]
set size_limit 16
set clusters {}
dict for {interface iterms} $members {
  set by_x {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_x [list $x $y $iterm]
  }
  set open {}
  foreach entry [lsort -integer -index 0 $by_x] {
    lassign $entry x y iterm
    set placed 0
    foreach index $open {
      set cluster [lindex $clusters $index]
      lassign [dict get $cluster box] x0 y0 x1 y1
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      if {$x1 - $x0 <= $span_limit && $y1 - $y0 <= $span_limit
          && [llength [dict get $cluster iterms]] < $size_limit} {
        dict set cluster box [list $x0 $y0 $x1 $y1]
        dict lappend cluster iterms $iterm
        lset clusters $index $cluster
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend open [llength $clusters]
      lappend clusters [dict create interface $interface box [list $x $y $x $y] iterms [list $iterm]]
    }
  }
}

# Sizes from weak to strong; the middle one is tried first at every feed
# point. A feed point that delays the other loads of its net by more than
# 5 ps is not taken, because a long wire on a trunk net upsets every
# register below it. The slew bound at SS keeps the new leaves under the
# 50 ps at TT above which the routed clock slew repair steps in.
set sizes(0) {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set sizes(1) {INVx2 INVx3 INVx4 INVx6 INVx8 INVx11 INVx13}
set ::disturb_limit 5.0
set ::slew_limit 60.0
set trunk_sizes_all {BUFx2 BUFx3 BUFx4f BUFx6f}

# A feed point more than 100 um from its group is not taken. A branch from
# the root across the strip met the mean after the tree but arrived 53 ps
# early once routed, since the routed clock layers are faster than the
# estimate, where short branches shift with the rest of the tree.
set reach_limit [expr {100 * [$block getDbUnitsPerMicron]}]

proc judge {pins mean others before} {
  estimate_parasitics -placement
  if {[llength $others] && [latest $others] - $before > $::disturb_limit} {
    return ""
  }
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::slew_limit} {
      return ""
    }
  }
  worst_offset $pins $mean
}

set mean [mean_register_arrival clk]
set index 0
set port_leaves {}
foreach cluster $clusters {
  set iterms [dict get $cluster iterms]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set old_offset [worst_offset $pins $mean]

  # the branch of the old leaf nearest the group's centre
  set nearest ""
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set candidates [branch_nets [$nearest getNet] 12]
  set suffix [lindex [split [[[[clock_driver [$nearest getNet]] getInst] getMaster] getName] _] end]

  set old_nets {}
  foreach iterm $iterms {
    lappend old_nets [$iterm getNet]
  }
  set master_of [list apply {{size suffix} {[ord::get_db] findMaster "${size}_ASAP7_75t_$suffix"}}]
  lassign [new_driver $block [{*}$master_of BUFx6f $suffix] port_$index $x $y] copy copy_net
  set copy_input [input_of $copy]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }

  # One stage first: the feed point at the middle size, then every size
  # at the two best points. Where that leaves the group more than 15 ps
  # off, one and then two trunk buffers are put in series ahead of the
  # leaf, beside the feed point's driver, with every trunk and leaf size at
  # the best points, because one branch level can be worth 110 ps.
  set best ""
  set best_offset 0.0
  set kept {}
  foreach stages {1 2 3} {
    if {$stages > 1 && $best ne "" && abs($best_offset) <= 15.0} {
      break
    }
    set chain {}
    $copy_input disconnect
    set feed_input $copy_input
    for {set level 1} {$level < $stages} {incr level} {
      lassign [new_driver $block [{*}$master_of BUFx6f $suffix] port_trunk_${index}_${stages}_$level $x $y] trunk trunk_net
      $feed_input connect $trunk_net
      set feed_input [input_of $trunk]
      lappend chain [list $trunk $trunk_net]
    }
    set scored {}
    foreach candidate $candidates {
      lassign $candidate net phase
      $feed_input disconnect
      lassign [[[clock_driver $net] getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach_limit} {
        continue
      }
      foreach link $chain {
        [lindex $link 0] setLocation $driver_x $driver_y
        [lindex $link 0] swapMaster [{*}$master_of BUFx6f $suffix]
      }
      set others [sink_pins $net $copy]
      set before [latest $others]
      $copy swapMaster [{*}$master_of [lindex $sizes($phase) 3] $suffix]
      $feed_input connect $net
      set offset [judge $pins $mean $others $before]
      if {$offset ne ""} {
        lappend scored [list [expr {abs($offset)}] $net $phase $others $before $offset]
        if {$offset < -40.0 * $stages * $stages} {
          break
        }
      }
    }

    # A weaker trunk can only delay, so with a trunk every point that
    # arrives up to 100 ps early is sized as well.
    set chosen [lrange [lsort -real -index 0 $scored] 0 1]
    if {$stages > 1} {
      foreach entry $scored {
        if {[lindex $entry 5] < 15.0 && [lindex $entry 5] > -100.0 && $entry ni $chosen} {
          lappend chosen $entry
        }
      }
    }
    set improved 0
    foreach entry $chosen {
      lassign $entry score net phase others before
      $feed_input disconnect
      lassign [[[clock_driver $net] getInst] getLocation] driver_x driver_y
      foreach link $chain {
        [lindex $link 0] setLocation $driver_x $driver_y
      }
      $feed_input connect $net
      set trunk_sizes [expr {$stages > 1 ? $trunk_sizes_all : "none"}]
      foreach trunk_size $trunk_sizes {
        foreach link $chain {
          [lindex $link 0] swapMaster [{*}$master_of $trunk_size $suffix]
        }
        foreach size $sizes($phase) {
          $copy swapMaster [{*}$master_of $size $suffix]
          set offset [judge $pins $mean $others $before]
          if {$offset ne "" && ($best eq "" || abs($offset) < abs($best_offset))} {
            set best [list $stages $size $net $trunk_size]
            set best_offset $offset
            set improved 1
          }
        }
      }
    }
    $feed_input disconnect
    if {$improved} {
      set dropped $kept
      set kept $chain
    } else {
      set dropped $chain
    }
    foreach link $dropped {
      odb::dbInst_destroy [lindex $link 0]
      odb::dbNet_destroy [lindex $link 1]
    }
  }

  # a group that no feed point improves stays where the tree put it
  $copy_input disconnect
  if {$best eq "" || abs($best_offset) >= abs($old_offset)} {
    foreach link $kept {
      odb::dbInst_destroy [lindex $link 0]
      odb::dbNet_destroy [lindex $link 1]
    }
    foreach iterm $iterms net $old_nets {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    estimate_parasitics -placement
    puts [format "%s port registers: %d left on their leaves, %+.1f ps from the mean" \
      [dict get $cluster interface] [llength $iterms] $old_offset]
    continue
  }
  lassign $best stages size net trunk_size
  $copy swapMaster [{*}$master_of $size $suffix]
  lassign [[[clock_driver $net] getInst] getLocation] driver_x driver_y
  set feed_input $copy_input
  set trunk_names {}
  foreach link [lreverse $kept] {
    lassign $link trunk trunk_net
    $trunk setLocation $driver_x $driver_y
    $trunk swapMaster [{*}$master_of $trunk_size $suffix]
    $feed_input connect $trunk_net
    set feed_input [input_of $trunk]
    $feed_input disconnect
    lappend trunk_names [$trunk getName]
  }
  $feed_input connect $net
  set feed [$net getName]
  if {[llength $trunk_names]} {
    append feed " through [join [lreverse $trunk_names] {, }]"
  }
  estimate_parasitics -placement
  puts [format "%s port leaf %s: %d registers, %s fed from %s, %+.1f ps from the mean, %+.1f before" \
    [dict get $cluster interface] [$copy getName] [llength $iterms] [[$copy getMaster] getName] $feed \
    [worst_offset $pins $mean] $old_offset]
  lappend port_leaves $pins
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
set mean [mean_register_arrival clk]
set worst 0.0
foreach pins $port_leaves {
  set offset [worst_offset $pins $mean]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
puts [format "port leaves: %d, worst register on them %+.1f ps from the mean" [llength $port_leaves] $worst]
report_clock_latency -clock clk
repair_timing_helper
detailed_placement
