# Release 1.7 levers

# Start from release 1.4's levers
# The 900 MHz layout takes the same cell lists, tree leaves and chain order,
# each kept only where this level's own runs show its gain.
source flow/levers_r14.tcl
