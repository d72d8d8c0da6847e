# Corbina-HT halftoner slice, compact outline of the 800 MHz grade: limits from its specification
# The derivative runs release 1.6's RTL at 6,144 columns, at the 800 MHz block's
# clocks, port budgets, memories and IR limit, in an outline solved from its
# macro row, channels and logic band instead of from 54% utilization. Every
# limit here is the 800 MHz block's; its outline joins these limits at its release.

kind = "block"
kit = "asap7"

# Twice the planned 48,000 placed cells, since synthesis settings alone move the count by half
cells = 96000

[timing]
# Reset inputs into their synchronizers: one core period
max_delay_ns = 1.25

# Core clock from the module PLL, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, divided by two from the core clock and synchronous to it, and its forwarded copy
[[timing.clock]]
name = ["axil_clk", "s_axil_aclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

# Scan shift clock, entering on the core clock port
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Pixel input stream
[[timing.port]]
name = ["s_px_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Primary output stream
[[timing.port]]
name = ["m_pr_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# AXI4-Lite channels, timed against the forwarded divided clock; the reset is asynchronous
[[timing.port]]
name = ["s_axil_aw*", "s_axil_w*", "s_axil_b*", "s_axil_arvalid", "s_axil_arready", "s_axil_araddr", "s_axil_r*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan ports in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Boundary drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
# 3% per rail at 1.25 times the peak workload's power; static drop is linear in the current, so 2.4% at the workload's power
ir_drop_pct = 2.4

[power]
# Memory power for IR analysis, per instance
macro_mw = { fakeram7_2048x39 = 1.5, fakeram_256x128 = 3.0, fakeram7_128x64 = 1.0 }

[routing]
# Signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

# Two pixels per cycle, sustained
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.99
