# Release 1.4 levers

# Cell choices of every stage
# The families below match exactly the cells of the stock patterns
# {*x1p*_ASAP7* *xp*_ASAP7*}, so setup repair and sizing see the same library
# as before. Scan flops, clock gates and lockup latches stay allowed, because
# the layout scripts place them and repair sizes them.
set flow_dont_use {}

# Drop the fractional logic drives
# Fractional drives (xp2 to xp75) have weak outputs and stay out, as in the
# platform's own settings.
lappend flow_dont_use *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp5_ASAP7*
lappend flow_dont_use INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
lappend flow_dont_use *xp75_ASAP7*

# Drop the 1.5 drives
# NAND2x1p5 and NOR2x1p5 stay out, as in the platform's own settings.
lappend flow_dont_use *x1p5_ASAP7*

# Keep the delay cells for hold repair
# HB1xp67 to HB4xp67 carry 15 to 45 ps at the fast corner and 30 to 100 ps at
# the slow one on a light load, so setup repair and buffering must not use them.
lappend flow_dont_use HB*xp67_ASAP7*

# Cell choices of hold repair
# The delay cells come back in RVT and LVT. SLVT delay cells stay out, because
# they leak most for the least delay and count against the 32% SLVT share.
set flow_hold_dont_use [lsearch -all -inline -not -exact $flow_dont_use HB*xp67_ASAP7*]
lappend flow_hold_dont_use HB*xp67_ASAP7_75t_SL

# Clock tree
# Leaves of up to 30 sinks within 50 um take about 180 of the 720 tree
# buffers out, at the 60 ps clock slew limit.
set flow_cts_args {-sink_clustering_size 30 -sink_clustering_max_diameter 50}

# Scan chains
set flow_scan_reorder 1
