include = ["signoff/corbina_ht.limits.toml", "signoff/corbina_ht_bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corbina_ht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corbina_ht_shift.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "In shift the scan mux of each synchronizer flop selects the chain, and the tester holds both resets released"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after the floorplan. The RTL declares the scan ports, ties scan_out low and leaves scan_in unread."

[power]
workload = "test=workload"
