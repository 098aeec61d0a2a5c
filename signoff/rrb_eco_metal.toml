include = ["signoff/rrb.limits.toml", "signoff/rrb_shared.toml"]
design = "$eco/src/design.json"

[vars]
eco = "build/eco"
metal = "build/metal"

[files]
synth = "$metal/final/rrb_synth.v"
def = "$metal/final/rrb.def"
gds = "$metal/final/rrb.gds"

# The metal-only stage wires spare cells of the routed level into the new
# logic and routes the touched nets again; no cell is added, removed, moved
# or resized.
[frozen]
start = "$eco/base/6_final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_alloc_flop_4", "spare_alloc_flop_5", "spare_alloc_flop_6", "spare_alloc_flop_7",
  "spare_alloc_flop_8", "spare_alloc_flop_9", "spare_alloc_flop_10", "spare_alloc_flop_11",
  "spare_bus_flop_0", "spare_bus_flop_1", "spare_bus_flop_4", "spare_bus_flop_8",
  "spare_bus_flop_9", "spare_bus_flop_10", "spare_bus_flop_11", "spare_bus_flop_16",
  "spare_loop0_flop_0", "spare_loop0_flop_1", "spare_loop0_flop_2", "spare_loop0_flop_3",
  "spare_loop1_flop_0", "spare_loop1_flop_1", "spare_loop1_flop_2", "spare_loop1_flop_3"]
reason = "each spare flop that the stage takes joins an existing clock leaf as a new sink, the leaf and chain place of each in the stage's record (record.json); no other sink or cell of the tree changes"

[[mode]]
name = "func"
sdc = ["constraints/rrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_shift.sdc"]

# The readout must keep up with the ingress rate, or the buffer fills.
[[goal]]
figure = "bench_readout_gbps"
min = 204.8

# Scan ports are timed in both modes; their budget is 40% of the period of
# their chain's clock.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Ports that the interface leaves without effect. The block takes only
# word-aligned 32-bit transfers and ignores the burst, protection and size
# fields and the sequential flag of the transfer type; its registers hold
# at most the low sixteen bits of a write (THRESH with its floor); the
# metadata word's bit 68 and bits 127 to 81 are reserved and ignored.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
  "ing_meta_data[68]",
  "ing_meta_data[81]", "ing_meta_data[82]", "ing_meta_data[83]", "ing_meta_data[84]", "ing_meta_data[85]", "ing_meta_data[86]", "ing_meta_data[87]", "ing_meta_data[88]", "ing_meta_data[89]", "ing_meta_data[90]", "ing_meta_data[91]", "ing_meta_data[92]", "ing_meta_data[93]", "ing_meta_data[94]", "ing_meta_data[95]", "ing_meta_data[96]", "ing_meta_data[97]", "ing_meta_data[98]", "ing_meta_data[99]", "ing_meta_data[100]", "ing_meta_data[101]", "ing_meta_data[102]", "ing_meta_data[103]", "ing_meta_data[104]", "ing_meta_data[105]", "ing_meta_data[106]", "ing_meta_data[107]", "ing_meta_data[108]", "ing_meta_data[109]", "ing_meta_data[110]", "ing_meta_data[111]", "ing_meta_data[112]", "ing_meta_data[113]", "ing_meta_data[114]", "ing_meta_data[115]", "ing_meta_data[116]", "ing_meta_data[117]", "ing_meta_data[118]", "ing_meta_data[119]", "ing_meta_data[120]", "ing_meta_data[121]", "ing_meta_data[122]", "ing_meta_data[123]", "ing_meta_data[124]", "ing_meta_data[125]", "ing_meta_data[126]", "ing_meta_data[127]"]
reason = "the AHB fields and the reserved metadata bits that the interface specification ignores"
