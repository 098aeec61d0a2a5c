# Macros' signal pins are 24 nm squares on the macro's edge. The edge of
# an unmirrored macro puts them on an M5 track, and the router then stacks
# vias to M5 in that one column: 755 shorts and spacing faults at the
# contexts' pins, and crowded gcells at the banks' left edges. An M5
# obstruction over the column has those pins reached on M4, as the
# mirrored macros' pins are. Global routing runs without the obstructions,
# whose thin columns would only cut the capacity of the gcells at the
# macros' edges.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_offset count m5_pitch
set width [$m5 getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x - $m5_offset) % $m5_pitch == 0 && $x ni $columns} {
      lappend columns $x
    }
  }
  foreach x $columns {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {$x - $width}] [$box yMin] [expr {$x + $width}] [$box yMax]
    puts "M5 kept off the pin column of [$inst getName] at [expr {$x / double([$block getDbUnitsPerMicron])}] um"
  }
}
