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
