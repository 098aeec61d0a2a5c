# the filler masters of the routed database, so that filler_placement can
# put back what remove_fillers takes out
proc filler_masters {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
      lappend fillers [$master getName]
    }
  }
  return $fillers
}
