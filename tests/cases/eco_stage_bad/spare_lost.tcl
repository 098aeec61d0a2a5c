# the stage's own cone script, then one spare gate taken out
source $::env(RRB_GOOD_CONES)

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match SDFH* $master] || [string match TIE* $master]} {
    continue
  }
  set tie_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
  puts "removing [$inst getName]"
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  break
}
