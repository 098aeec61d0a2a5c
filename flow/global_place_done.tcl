# the loop channel's blockage has served the global placer
if {[info exists ::loop_blockage]} {
  odb::dbBlockage_destroy $::loop_blockage
  unset ::loop_blockage
}
