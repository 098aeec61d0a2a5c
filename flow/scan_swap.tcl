# Every DFFHQN flop becomes the SDFH flop of the same drive and flavour.
# The instance keeps its name, so the equivalence check pairs it with its
# register. SE goes to scan_en; SI waits on scan_en until the chains are
# stitched after the first placement. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
