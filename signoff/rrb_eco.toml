include = "signoff/rrb.limits.toml"
design = "$eco/src/design.json"

[vars]
eco = "build/eco"

[files]
synth = "build/eco/final/rrb_synth.v"
def = "build/eco/final/rrb.def"
gds = "build/eco/final/rrb.gds"

# The ECO stage adds cells and wires to the routed base and moves no cell of
# it. The new registers are sinks of existing clock leaves, and the base's
# gates that the new cones left without loads are removed; both are listed.
[frozen]
start = "$eco/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_ctrl.reg_floor*", "u_ctrl.floor_q*", "u_loop.u_alloc.floor_q*",
  "u_ctrl.u_link._0742_", "u_ctrl.u_link._0741_", "rebuffer4576", "u_ctrl.u_link._0740_",
  "u_ctrl.u_link._0739_", "rebuffer4558", "u_ctrl.u_link._0738_", "u_ctrl.u_link._0737_",
  "rebuffer4575", "u_ctrl.u_link._0736_", "u_ctrl.u_link._0695_", "u_ctrl.u_link._0735_",
  "u_ctrl._1597_", "u_ctrl._1595_", "u_ctrl._1609_", "u_ctrl._1607_", "u_ctrl._1605_",
  "u_ctrl._1603_", "u_ctrl._1601_", "u_ctrl._1599_"]
reason = "the new floor registers join existing clock leaves as sinks; the removed cells are gates of the base that the new cones left without loads (listed by the stage in cones.json)"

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement"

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

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift mode the functional ports keep their mission-mode delays.
[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dma_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["qm_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port is driven by a BUFx4 port buffer of the neighbouring block and
# loads one such buffer (0.55 fF) and about 15 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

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

# Readout beats start on 32-byte boundaries, and the top ten bits of a
# descriptor are zero by its format.
[[allow]]
what = "constant_output"
names = ["dma_rd_offset[0]", "dma_rd_offset[1]", "dma_rd_offset[2]", "dma_rd_offset[3]", "dma_rd_offset[4]",
  "qm_desc_data[54]", "qm_desc_data[55]", "qm_desc_data[56]", "qm_desc_data[57]", "qm_desc_data[58]", "qm_desc_data[59]", "qm_desc_data[60]", "qm_desc_data[61]", "qm_desc_data[62]", "qm_desc_data[63]"]
reason = "dma_rd_offset is a multiple of 32 and qm_desc_data[63:54] is zero by the descriptor format"

# Crossings between clk and hclk: the settings, counter and steering
# handshake, the two status flags, and each domain's reset seen by the
# other.
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_link.req", "u_ctrl.u_link.ack", "u_ctrl.ready_q", "u_loop.u_alloc.init_done_q"]
reason = "request and acknowledge of the handshake, and the core-ready and free-list-filled status flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_link.req_data"]
to = ["u_ctrl.u_link.cmd_data"]
reason = "request data held from the request until its acknowledge; captured when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_link.ack_data"]
to = ["u_ctrl.u_link.resp_data"]
reason = "response data held from the acknowledge until the next request; captured when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
reason = "core reset synchronizer: asynchronous assertion, release after two clk edges"

# A bus transfer that starts at the first or second hclk edge after hrst_n
# rises is held until the fabric leaves reset, so its flag must sample at
# edge 1, before the synchronizer releases. hrst_n clears it asynchronously
# and releases it unsynchronized. It can capture only an address phase that
# the manager started after seeing hrst_n high, so its input equals its
# reset value whenever the release falls near an edge (Specification,
# Clocks and resets).
[[crossing]]
scheme = "other"
from = ["hrst_n"]
to = ["u_ctrl.held_access"]
reason = "bus transfer flag cleared by the raw fabric reset; its input is 0 when the release is near an hclk edge"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_fabric_reset.stage1_n", "u_fabric_reset.stage2_n"]
reason = "fabric reset synchronizer: asynchronous assertion, release after two hclk edges"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_n", "u_fabric_reset.stage2_n"]
reason = "each domain's synchronized reset clears the other domain's end of every crossing through a two-flop synchronizer"
