# Release 1.8 levers

# Start from release 1.7's levers
# The compact layout takes the same cell lists, tree leaves, chain order and
# 20 ps margin on scan hops inside one clock leaf.
source flow/levers_r17.tcl
