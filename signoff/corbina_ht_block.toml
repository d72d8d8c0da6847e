# Corbina-HT sign-off settings shared by every release and grade

# Memories with the project's own models, because the kit's models OR a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

# Forwarded shift clock, which scan_mode passes through the divider's clock gate
[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Functional ports under the tester in shift mode
[[timing.port]]
name = ["s_px_*", "m_pr_*", "s_axil_aw*", "s_axil_w*", "s_axil_b*", "s_axil_arvalid", "s_axil_arready", "s_axil_araddr", "s_axil_r*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "Asynchronous reset inputs, each into a two-stage synchronizer on clk"

# Lockup latches between the clock branches of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each latch bridges the core and AXI4-Lite clock branches in one scan chain. It is transparent while its clock is low and holds the shifted bit across the skew between the branches."

# Response codes of the AXI4-Lite slave
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after the floorplan. The RTL declares the scan ports, ties scan_out low and leaves scan_in unread."

[power]
workload = "test=workload"
