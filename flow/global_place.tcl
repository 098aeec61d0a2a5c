# The loop channel and the register-file inputs beside it are held at a
# lower density, to leave room for hold buffers at the fast corner and for
# the new cells of the admission ECO. The blockage is soft and serves the
# global placer only: it is removed after global placement, because the
# detailed placer refuses the taps that lie under it.

set block [ord::get_db_block]
set loop_density 40

set files {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend files $inst
  }
}

set x0 {}
set x1 {}
set y0 {}
set y1 {}
foreach inst $files {
  set box [$inst getBBox]
  lappend x0 [$box xMin]
  lappend x1 [$box xMax]
  lappend y0 [$box yMin]
  lappend y1 [$box yMax]
}
if {[llength $files]} {
  set blockage [odb::dbBlockage_create $block \
    [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
    [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
  $blockage setSoft
  $blockage setMaxDensity $loop_density
  set ::loop_blockage $blockage
  puts "loop channel held at $loop_density% density"
}

# The readout gather leaves the bank row at the bottom of the channel of the
# two pairs beside the center cluster, and turns toward the center in the
# south band with the completion queues beside it; the registered write
# data enters the same channels from the north band. The bands below and
# above those channels are held at a lower density, so the turns find free
# tracks.
set gather_density 10
set gather_half_width [expr {40 * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge ""
set east_edge ""
set bank_bottom ""
set bank_top ""
foreach bank $banks {
  set box [$bank getBBox]
  set bank_bottom [$box yMin]
  set bank_top [$box yMax]
  if {[$box xMax] < $center_x && ($west_edge eq "" || [$box xMax] > $west_edge)} {
    set west_edge [$box xMax]
  }
  if {[$box xMin] > $center_x && ($east_edge eq "" || [$box xMin] < $east_edge)} {
    set east_edge [$box xMin]
  }
}
set ::gather_blockages {}
if {[llength $banks]} {
  # the channel of a pair lies one bank width inside its edge toward the center
  set bank_width [[[lindex $banks 0] getMaster] getWidth]
  foreach channel [list [expr {$west_edge - $bank_width}] [expr {$east_edge + $bank_width}]] {
    foreach {low high} [list [$core yMin] $bank_bottom $bank_top [$core yMax]] {
      set blockage [odb::dbBlockage_create $block \
        [expr {$channel - $gather_half_width}] $low \
        [expr {$channel + $gather_half_width}] $high]
      $blockage setSoft
      $blockage setMaxDensity $gather_density
      lappend ::gather_blockages $blockage
    }
  }
  puts "gather and write exits held at $gather_density% density"
}
