# The grid of the floorplan reaches every macro and tap: before placement
# only fixed cells stand on the rails, so this is where the grid is judged.
read_db $::env(RRB_ODB)
set faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAULT: grid of $net: $message"
    incr faults
  }
}
puts "grid checks: $faults faults"
exit [expr {$faults ? 1 : 0}]
