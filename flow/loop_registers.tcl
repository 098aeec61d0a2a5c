# pins of the loop's end registers: the context unit's C3 registers, the
# allocator's free count and its prefetch pointer
proc loop_registers {pin} {
  set pins [concat \
    [get_pins -hierarchical u_loop.u_context.c3_*/$pin] \
    [get_pins -hierarchical u_loop.u_alloc.free_count_q*/$pin] \
    [get_pins -hierarchical u_loop.u_alloc.pf_rd_q*/$pin]]
  if {![llength $pins]} {
    error "no loop registers found"
  }
  return $pins
}
