# Clock wires are estimated on M5, the layer that the tree's trunks take.
set_wire_rc -clock -layer M5

# The macros' clock pins leave the clock net while the tree is built and
# join the register tree afterwards (post_cts.tcl). Left on the net, the
# tree builder gives the macros a tree of their own whose arrival differs
# from that of the registers they talk to, which costs hold buffers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [get_property $pin is_clock]} {
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins held off the tree: [llength $::macro_clock_pins]"
