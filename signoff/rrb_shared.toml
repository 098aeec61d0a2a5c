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
