# Worst setup slack at the slow corner into each class of endpoints that
# failed when the base's layout was timed at the grade's period.

source [file dirname [info script]]/report_failing.tcl

set classes {
  "bank read data into dma_rd_data" {u_datapath.u_readout.dma_rd_data*/D}
  "bank read data into the skid registers" {u_datapath.u_readout.g_skid*.data_q*/D}
  "set-full victim into victim_gen_q" {u_loop.u_reclaim.victim_gen_q*/D}
  "key into the C1 context state" {u_loop.u_context.c1_state_*/D}
  "reclaim walk into the allocator" {u_loop.u_alloc.pf_entry_q*/D u_loop.u_alloc.free_count_q*/D u_loop.u_alloc.ring_words_q*/D}
  "dma_rd_ready into the skid clock gates" {u_datapath.u_readout.g_skid*.u_icg.u_icg/ENA}
  "dma_rd_ready into out_offset and dma_rd_bytes" {u_datapath.u_readout.out_offset*/D u_datapath.u_readout.dma_rd_bytes*/D}
  "completion into desc_entry_q and error_backlog" {u_completion.desc_entry_q*/D u_completion.error_backlog*/D}
}
foreach {name patterns} $classes {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  if {![llength $pins]} {
    error "no endpoint of $name"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1] 0]
  puts [format "worst %7.1f ps: %s (%d endpoints)" [get_property $path slack] $name [llength $pins]]
}
