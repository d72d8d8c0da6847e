# Release 1.7 levers

# Start from release 1.4's levers
# The 900 MHz layout takes the same cell lists, tree leaves and chain order.
# The larger leaves save only 9 of 787 clock buffers at the tree stage here,
# but 0.19 mW of clock power on the workload.
source flow/levers_r14.tcl

# Hold margin of scan hops inside one clock leaf
# The chip cannot skew one leaf against itself, and sign-off read hold 2 to
# 3 ps under the flow's own figure on release 1.4, so 20 ps keeps the block's
# 15 ps reserve on those hops. Every other endpoint keeps the 25 ps margin.
set flow_leaf_hold_margin 20
