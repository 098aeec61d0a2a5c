# The sixteen buffer banks stand in one row across the middle of the strip,
# as eight pairs, four west and four east of the center. Within a pair the
# west bank is mirrored, so both pin edges face the channel between them.
# The seven loop macros are packed at the center in four columns whose pin
# edges face the logic channels.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]

# hooks run inside a procedure, so what the procedures share is global
set ::macro_halo 2.0
set halo $::macro_halo
set ::macro_dbu $dbu
set bank_channel 12.0

# Macro origins go on 0.432 um in x and 2.16 um in y (from the die origin),
# so that they sit on the placement sites and rows and every M4 pin of an
# unmirrored or Y-mirrored macro lies on an M4 track.
proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc place_at {inst x y orient} {
  set x [on_grid $x 0.432]
  set y [on_grid $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set margin [expr {round($::macro_halo * $::macro_dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  puts "macro [$inst getName] [[$inst getMaster] getName] $orient at $x $y"
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double($::macro_dbu)}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double($::macro_dbu)}
}

# keyword search by name, falling back to name order
proc split_by_name {insts pattern} {
  set matched {}
  set others {}
  foreach inst $insts {
    if {[regexp -nocase $pattern [$inst getName]]} {
      lappend matched $inst
    } else {
      lappend others $inst
    }
  }
  if {[llength $matched] == 0 || [llength $others] == 0} {
    set half [expr {[llength $insts] / 2}]
    return [list [lrange $insts 0 [expr {$half - 1}]] [lrange $insts $half end]]
  }
  list $matched $others
}

# bank pairs: the two banks of a pair share their address net
set banks [macros_of $block fakeram_256x128]
if {[llength $banks] != 16} {
  error "expected 16 fakeram_256x128 banks, found [llength $banks]"
}
set pairs {}
set by_address [dict create]
foreach bank $banks {
  set net [[$bank findITerm {addr_in[0]}] getNet]
  set key [expr {$net eq "NULL" ? [$bank getName] : [$net getName]}]
  dict lappend by_address $key $bank
}
if {[dict size $by_address] == 8 && [lsort -unique [lmap {key group} $by_address {llength $group}]] == 2} {
  dict for {key group} $by_address {
    lappend pairs $group
  }
  set pairs [lsort -dictionary -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
} else {
  puts "bank pairs taken by name order"
  for {set index 0} {$index < 16} {incr index 2} {
    lappend pairs [lrange $banks $index [expr {$index + 1}]]
  }
}

# loop macros, west to east: links and free list, ID table, contexts, steering
set register_files [macros_of $block fakeregfile_128x64]
set small_files [macros_of $block fakeregfile_64x64]
set steering [macros_of $block fakeram7_256x32]
lassign [split_by_name $register_files {lookup|tag|id_?table|u_id}] id_table contexts
lassign [split_by_name $small_files {link}] links free_list
set columns [list \
  [list MY [concat $links $free_list]] \
  [list MY $id_table] \
  [list R0 $contexts] \
  [list R0 $steering]]

# Center cluster: a loop channel between the ID table and the contexts,
# and side channels for the allocator and the steering read.
set loop_channel 30.0
set side_channel 14.0
set column_width [width_of [lindex $register_files 0]]
set cluster_width [expr {4 * $column_width + 2 * $side_channel + $loop_channel}]
set column_x [list \
  [expr {$center_x - $cluster_width / 2.0}] \
  [expr {$center_x - $loop_channel / 2.0 - $column_width}] \
  [expr {$center_x + $loop_channel / 2.0}] \
  [expr {$center_x + $cluster_width / 2.0 - $column_width}]]

foreach column $columns x $column_x {
  lassign $column orient insts
  set stack 0.0
  foreach inst $insts {
    set stack [expr {$stack + [height_of $inst]}]
  }
  set stack [expr {$stack + 2 * $halo * ([llength $insts] - 1)}]
  set y [expr {$middle_y - $stack / 2.0}]
  foreach inst $insts {
    place_at $inst $x $y $orient
    set y [expr {$y + [height_of $inst] + 2 * $halo}]
  }
}

# Each half beside the cluster is cut into four equal slots, one pair
# centered in each.
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set half_width [expr {($core_width - $cluster_width - 2 * $halo) / 2.0}]
set slot [expr {$half_width / 4.0}]
if {$slot < $pair_width + 2 * $halo} {
  puts "warning: bank slot of $slot um is narrower than a pair with its halo"
}
set bank_y [expr {$middle_y - $bank_height / 2.0}]
set index 0
foreach pair $pairs {
  if {$index < 4} {
    set slot_x [expr {$core_x0 + $index * $slot}]
  } else {
    set slot_x [expr {$core_x1 - (8 - $index) * $slot}]
  }
  set x [expr {$slot_x + ($slot - $pair_width) / 2.0}]
  lassign $pair west east
  place_at $west $x $bank_y MY
  place_at $east [expr {$x + $bank_width + $bank_channel}] $bank_y R0
  incr index
}
