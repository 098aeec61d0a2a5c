read_verilog -icells ref.v
hierarchy -top rrb
rename rrb reference
proc

# every register becomes a free input NAME__q and its next state an output NAME__d
expose -evert-dff -sep __ t:$dff t:$adff
opt_clean
write_verilog -noattr reference_cut.v
