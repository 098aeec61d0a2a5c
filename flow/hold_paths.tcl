# The worst hold path through each listed buffer at the slow and fast
# corners in one mode, or, with RRB_CHECKS, through the buffer between the
# start and end points listed for it. RRB_CASE overrides the mode's case
# value on scan_en and scan_mode.

source [file dirname [info script]]/corner_libs.tcl
read_corner_libraries {slow fast}
read_db $::env(RRB_ODB)
source [file dirname [info script]]/via_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(RRB_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RRB_CASE)]} {
  set_case_analysis $::env(RRB_CASE) [get_ports {scan_en scan_mode}]
}
read_spef $::env(RRB_SPEF)

set checks {}
if {[info exists ::env(RRB_CHECKS)]} {
  set file [open $::env(RRB_CHECKS)]
  foreach line [split [read $file] \n] {
    set fields [split $line " "]
    if {[llength $fields] == 5} {
      lassign $fields buffer slack start end
      dict set checks $buffer [list $start $end]
    }
  }
  close $file
}

set file [open $::env(RRB_BUFFERS)]
set buffers [split [string trim [read $file]] \n]
close $file

# one line a buffer: name, slack in ps, start point, end point, and the
# role of the end point's cell (register, memory, port or other)
set out [open $::env(RRB_OUT) w]
foreach buffer $buffers {
  set cell [get_cells -quiet $buffer]
  if {![llength $cell]} {
    puts $out "$buffer gone - - -"
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set bounds {}
  if {[dict exists $checks $buffer]} {
    lassign [dict get $checks $buffer] start end
    if {$start eq "-"} {
      puts $out "$buffer none - - -"
      continue
    }
    foreach {option name} [list -from $start -to $end] {
      set pattern [string map {[ \\[ ] \\]} $name]
      if {[string first / $name] < 0} {
        lappend bounds $option [get_ports $pattern]
      } else {
        lappend bounds $option [get_pins $pattern]
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay min -through $output {*}$bounds \
    -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts $out "$buffer none - - -"
    continue
  }
  set end [get_property $path endpoint]
  set role port
  if {[string first / [get_full_name $end]] >= 0} {
    set end_cell [get_cells -of_objects $end]
    set role other
    if {[get_property $end_cell is_memory]} {
      set role memory
    } elseif {[get_property $end_cell is_sequential]} {
      set role register
    }
  }
  puts $out [format "%s %.1f %s %s %s" $buffer [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name $end] $role]
}
close $out
