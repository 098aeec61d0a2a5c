include = ["signoff/rrb_900.limits.toml", "signoff/rrb_shared.toml"]
design = "$eco/src/design.json"

[vars]
eco = "build/rrb_900/eco"

[files]
synth = "build/rrb_900/eco/final/rrb_synth.v"
def = "build/rrb_900/eco/final/rrb.def"
gds = "build/rrb_900/eco/final/rrb.gds"

# The ECO stage adds cells and wires to the grade's routed layout and moves
# no cell of it. The exceptions are the stage's own list from its cone
# record (build/rrb_900/eco/cones.json, written by make eco-layout
# LEVEL=rrb_900), and make eco-compare fails when the two differ.
[frozen]
start = "$eco/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_ctrl.floor_q*", "u_ctrl.reg_floor*", "u_loop.u_alloc.floor_q*", "u_ctrl.u_link._0757_",
  "u_ctrl.u_link._0756_", "u_ctrl.u_link._0755_", "u_ctrl.u_link._0754_", "u_ctrl.u_link._0753_",
  "u_ctrl.u_link._0752_", "u_ctrl.u_link._0751_", "u_ctrl.u_link._0750_", "u_ctrl._1536_",
  "u_ctrl._1534_", "u_ctrl._1548_", "u_ctrl._1546_", "u_ctrl._1544_", "u_ctrl._1542_",
  "u_ctrl._1540_", "u_ctrl._1538_"]
reason = "the new floor registers join existing clock leaves as sinks; the removed cells are gates of the grade that the new cones left without loads (listed by the stage in cones.json)"

[[mode]]
name = "func"
sdc = ["constraints/rrb_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_shift.sdc"]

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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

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
