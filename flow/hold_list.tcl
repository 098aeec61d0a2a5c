# names of the hold buffers in one database, one a line
read_db $::env(RRB_ODB)
set out [open $::env(RRB_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $out [$inst getName]
  }
}
close $out
