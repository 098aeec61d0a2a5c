# Shift-mode hold repair, sourced by eco.tcl in its shift pass. A delay
# buffer is put only on the branch that feeds the missing pins: a chain's
# SI pins, a reset pin of a register, or the net of a scan_out port that
# drives nothing else. A miss on any other path would need delay that
# mission mode also sees, so it is only reported.
# Each round times the new buffers without wires, which errs towards
# more delay.

set shift_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set index 0
set shared {}
for {set round 0} {$round < 8} {incr round} {
  set groups {}
  set shared {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set start_name [get_full_name [get_property $path startpoint]]

    # scan_out ports
    if {[string first / $end_name] < 0} {
      set net [get_nets -of_objects $end]
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[string match scan_out* $end_name] && ![llength $loads]} {
        dict set groups $net {}
      } else {
        lappend shared $end_name
      }
      continue
    }

    # chain SI pins and reset pins
    set pin_name [lindex [split $end_name /] end]
    if {$pin_name eq "SI" || ($pin_name in {RESETN SETN} && $start_name in {rst_n hrst_n})} {
      dict lappend groups [get_nets -of_objects $end] $end
    } else {
      lappend shared $end_name
    }
  }
  if {![dict size $groups]} {
    break
  }

  dict for {net pins} $groups {
    if {![llength $pins]} {
      insert_buffer -net $net -buffer_cell $shift_buffer \
        -buffer_name hold_shift_$index -net_name hold_shift_net_$index
      incr index
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      set sum_x [expr {$sum_x + $x / 1000.0}]
      set sum_y [expr {$sum_y + $y / 1000.0}]
    }
    set count [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell $shift_buffer \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name hold_shift_$index -net_name hold_shift_net_$index
    incr index
  }
}
puts "shift hold: $index delay buffers on chain and reset branches in $round rounds"
if {[llength $shared]} {
  puts "shift hold: [llength $shared] endpoints on paths shared with mission logic left unrepaired: [lrange $shared 0 9]"
}
