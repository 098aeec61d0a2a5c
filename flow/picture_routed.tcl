set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RRB_DEF)

# The pins are far below a pixel, so each gets a marker 4 um deep on its
# layer, drawn in this session only and never written back.
set block [ord::get_db_block]
set die [$block getDieArea]
set depth 4000
set half 300
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - 1000} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {[$die yMax] - $depth}] [expr {$x + $half}] [$die yMax]
    } elseif {$y <= [$die yMin] + 1000} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $depth}]
    } else {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + $depth}] [expr {$y + $half}]
    }
  }
}

# RRB_HIGHLIGHT, if set, names a file of instance names (the ECO stage's
# added instances). Each gets a marker 3 um square on M6, which only these
# markers show, drawn in this session only.
set marked {}
if {[info exists ::env(RRB_HIGHLIGHT)]} {
  set handle [open $::env(RRB_HIGHLIGHT)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0 || [lindex $names 0] eq ""} {
    error "no instance named in $::env(RRB_HIGHLIGHT)"
  }
  set marker_layer [[ord::get_db_tech] findLayer M6]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "instance $name of $::env(RRB_HIGHLIGHT) is not in the layout"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $marker_layer [expr {$x - 1500}] [expr {$y - 1500}] [expr {$x + 1500}] [expr {$y + 1500}]
  }
  puts "marked [llength $names] instances"
  set marked [list -display_option {{Layers/M6} true}]
}

# cells, macros and pins, with the wiring, fill and supply grid hidden
save_image -width 1000 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Layers/*} false} \
  -display_option {{Layers/M4} true} \
  -display_option {{Layers/M5} true} \
  {*}$marked \
  $::env(RRB_PNG)
