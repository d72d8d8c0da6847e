# Netlist of a stage database

read_db $::env(STAGE_DB)

# Drop the physical cells
# Taps have no function and no Liberty view, so the equivalence check would refuse them.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(NETLIST)
puts "write_netlist: $::env(NETLIST)"
