# Release 1.8 levers

# Start from release 1.7's levers
# The compact layout takes the same cell lists, tree leaves, chain order and
# 20 ps margin on scan hops inside one clock leaf. The larger leaves drew
# 0.46 mW less than the tree builder's own on the workload here.
source flow/levers_r17.tcl

# Recover power on global routes
# Setup had 26 ps on global routes and sign-off reads about 20 ps more, so
# cells on paths above 20 ps are sized down or raised in threshold. It saved
# 0.07 mW on the workload (compact-route-01).
set flow_recover_power 100
set flow_recover_margin 20
