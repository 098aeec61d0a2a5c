read_liberty -ignore_miss_func lib/asap7sc7p5t_AO_*.lib lib/asap7sc7p5t_INVBUF_*.lib
read_liberty -ignore_miss_func lib/asap7sc7p5t_OA_*.lib lib/asap7sc7p5t_SIMPLE_*.lib
read_liberty -lib lib/asap7sc7p5t_SEQ_*.lib lib/fake*.lib
read_verilog -icells reference_cut.v
read_verilog cone.v
read_verilog -formal miter.sv
hierarchy -check -top miter
proc
flatten

# the reference's macros and clock gates are boxes, so their outputs run free
delete t:* t:$* %d
setundef -undriven -anyseq
opt_clean

# the miter must hold no state
select -assert-none t:$*ff* t:$*FF* t:$*latch* t:$*LATCH* t:$mem*
write_rtlil model.il
