# Release 1.7 levers

# Start from release 1.4's levers
# The 900 MHz layout takes the same cell lists and chain order.
source flow/levers_r14.tcl

# Keep the tree builder's own leaves
# At the tree stage the larger leaves saved only 9 of 787 clock buffers here,
# and cost 93 um more tree wire, 21 ps more insertion and 62 more hold cells.
set flow_cts_args {}

# Hold margin of scan hops inside one clock leaf
# The chip cannot skew one leaf against itself, and sign-off read hold 2 to
# 3 ps under the flow's own figure on release 1.4, so 20 ps keeps the block's
# 15 ps reserve on those hops. Every other endpoint keeps the 25 ps margin.
set flow_leaf_hold_margin 20
