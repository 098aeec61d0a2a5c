# The floorplan set a quarter of every layer aside, which the placer reads
# too. The router takes its own adjustments here.
# The lower layers keep a fifth of their tracks for pin access. M5 to M7
# lose their strap tracks already, so a tenth is held back there.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.10

# The repair after global routing sizes every cell for slack and area
# together, and gives back for area the slack of paths that meet, the
# loop's included (80 ps on the grade). During that repair the loop's
# endpoints carry 80 ps of setup uncertainty over the constraints' own:
# the 50 ps that a late change in the accept term needs, with 30 ps in hand
# for the routes and repairs that follow. The allocator's admission flag
# and prefetch count carry it too, since the ECO's accept term ends there
# as well. flow/global_route_done.tcl takes the reserve off before the
# constraints are written.
set loop_reserve 80
source [file dirname [info script]]/loop_registers.tcl
set ::loop_clock_pins [concat [loop_registers CLK] \
  [get_pins -hierarchical u_loop.u_alloc.pf_count_q*/CLK] \
  [get_pins -hierarchical u_loop.u_alloc.admit_ok_q*/CLK]]

# A pin's uncertainty replaces its clock's, so the reserve adds to the
# setup uncertainty of clk as the session holds it, read back from a copy
# of the loaded constraints.
close [file tempfile loaded_sdc]
write_sdc $loaded_sdc
set channel [open $loaded_sdc]
set uncertainty [regexp -all -inline -line {^set_clock_uncertainty -setup (\S+) clk$} [read $channel]]
close $channel
file delete $loaded_sdc
if {[llength $uncertainty] != 2} {
  error "the loaded constraints give clk no single setup uncertainty"
}
set clock_uncertainty [lindex $uncertainty 1]
set_clock_uncertainty -setup [expr {$clock_uncertainty + $loop_reserve}] $::loop_clock_pins
puts [format "loop reserve of %s ps over the setup uncertainty of %.1f ps on %d registers" \
  $loop_reserve $clock_uncertainty [llength $::loop_clock_pins]]
