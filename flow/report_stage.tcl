# Timing of a stage at one corner (RRB_CORNER, slow or fast), with wires
# estimated from the placement or the global routes, or read from a SPEF:
# worst setup and hold, the loop's worst slack, and the clock arrival at
# the macros and the port registers against the mean at the registers.

set platform $::env(PLATFORM_DIR)
set corner $::env(RRB_CORNER)
source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries $corner
read_db $::env(RRB_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted parasitics come before the constraints, because the port
# budgets take as reference the register nearest the mean clock arrival
# when they are read, and sign-off reads them in that order. Without wires
# the final layout's fast corner took a register 20 ps late, which cost the
# output ports 20 ps of hold. An estimate needs the clocks, so it follows.
if {[info exists ::env(RRB_SPEF)]} {
  read_spef $::env(RRB_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
if {![info exists ::env(RRB_SPEF)]} {
  estimate_parasitics -placement
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

puts "$corner setup: [worst max]"
puts "$corner hold: [worst min]"
report_tns -digits 1

# the loop: paths into and out of the C2 decision registers
set decision [get_cells -quiet {u_loop.u_context.c2_*}]
puts "$corner loop into C2: [worst max -to $decision]"
puts "$corner loop out of C2: [worst max -from $decision]"

# clock arrival at the registers of each clock
proc arrivals {clock} {
  set sum 0.0
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  list $count [expr {$sum / $count}] $low $high
}
foreach clock {clk hclk} {
  lassign [arrivals $clock] count clock_mean($clock) low high
  puts [format "%s %s registers: %d, arrival mean %.1f ps, from %.1f to %.1f" $corner $clock $count $clock_mean($clock) $low $high]
}
set mean $clock_mean(clk)

# macros
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [get_property $pin is_clock] && [$iterm getNet] ne "NULL"} {
      puts [format "%s macro %s: %+.1f ps from the mean" $corner [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
}

# registers on port paths
set worst_port 0.0
set worst_register ""
foreach direction {inputs outputs} {
  if {$direction eq "inputs"} {
    set registers [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]
  } else {
    set registers [get_fanin -to [all_outputs] -startpoints_only -only_cells]
  }
  foreach cell $registers {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $clock_mean($clock)}]
    if {abs($offset) > abs($worst_port)} {
      set worst_port $offset
      set worst_register [get_full_name $clock_pin]
    }
  }
}
puts [format "%s port registers: worst %+.1f ps from the mean at %s" $corner $worst_port $worst_register]
