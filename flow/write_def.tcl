read_db $::env(DB)
write_def $::env(DEF)

# Netlist for the equivalence proof of the placed design, without fill or taps.
write_verilog $::env(NETLIST)
