# the loop channel's blockage has served the global placer
if {[info exists ::loop_blockage]} {
  odb::dbBlockage_destroy $::loop_blockage
  unset ::loop_blockage
}

# and so have the gather exits' blockages
if {[info exists ::gather_blockages]} {
  foreach blockage $::gather_blockages {
    odb::dbBlockage_destroy $blockage
  }
  unset ::gather_blockages
}

# spare cells for metal-only changes
source $::env(RRB_ROOT)/flow/spares.tcl
