# Corbina-HT timing models, AXI4-Lite reset gate

# Find the divider's reset register
set axil_reset_cell [get_cells u_clock_divider.axil_reset*]
if {[llength $axil_reset_cell] != 1} {
    error "corbina_ht_axil_reset_model.sdc: expected one axil_reset register under u_clock_divider, found [llength $axil_reset_cell]"
}

# Leave axil_reset's paths out of the models
# No change of axil_reset reaches the AXI4-Lite handshake outputs (make
# axil-reset-proof), but its clk-launched arrival does. The model writer gives each
# output the arcs of one launch clock and took this one, 48 ps short of the registers'
# own arcs at SS. This file is for writing and checking the views only, never for
# sign-off or flat timing, where corbina_ht_axil_reset_gate.sdc stands.
set_disable_timing -from CLK -to QN $axil_reset_cell
