# Scan chains are stitched by location after the first global placement:
# chains 0 to 6 take the flops clocked from clk and chain 7 those clocked
# from hclk. The flops of each domain are ordered along a serpentine over
# horizontal bands and cut into equal chains. The first stage of a
# synchronizer is always followed by its second stage, so that it feeds
# nothing but the next flop and no chain ends on it. SDFH has only QN, so
# every chain inverts at each flop.

# hooks run inside a procedure, so what the procedures share is global
set ::scan_block [ord::get_db_block]
set block $::scan_block
set core [$block getCoreArea]
set ::scan_band_height [expr {([$core yMax] - [$core yMin]) / 12}]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

set domains [dict create clk {} hclk {}]
set ::scan_followers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop $name has no clock from clk or hclk"
  }
  # a second stage travels with its first stage
  if {[regexp {^(.*)stage2(\[\d+\])?(\$.*)?$} $name]} {
    continue
  }
  dict lappend domains $port $inst
}

# second stages by the name of their first stage (register names without
# the cell tag that synthesis appends)
set first_stages [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)stage1(\[\d+\])?(\$.*)?$} $name -> head bit]} {
    dict set first_stages ${head}stage1$bit $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)stage2(\[\d+\])?(\$.*)?$} $name -> head bit]} {
    if {![dict exists $first_stages ${head}stage1$bit]} {
      error "no first stage for $name"
    }
    dict set ::scan_followers [[dict get $first_stages ${head}stage1$bit] getName] $inst
  }
}

proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $::scan_band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  list $band $along
}

proc order {insts} {
  set keyed [lmap inst $insts {list {*}[serpentine_key $inst] $inst}]
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}
}

proc with_followers {insts} {
  set chain {}
  foreach inst $insts {
    lappend chain $inst
    if {[dict exists $::scan_followers [$inst getName]]} {
      lappend chain [dict get $::scan_followers [$inst getName]]
    }
  }
  return $chain
}

proc connect_chain {index flops} {
  set block $::scan_block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $net
    }
  }

  # the tie cell that held the output low goes
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan chain $index: [llength $flops] flops"
}

set core_flops [with_followers [order [dict get $domains clk]]]
set fabric_flops [with_followers [order [dict get $domains hclk]]]

set chains 7
set total [llength $core_flops]
set start 0
for {set index 0} {$index < $chains} {incr index} {
  set end [expr {($index + 1) * $total / $chains}]
  # a cut never falls between the two stages of a synchronizer
  while {$end < $total && [regexp {stage2(\[\d+\])?(\$.*)?$} [[lindex $core_flops $end] getName]]} {
    incr end
  }
  connect_chain $index [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}
connect_chain 7 $fabric_flops
