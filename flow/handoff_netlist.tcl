read_db $::env(DB)

# the routed netlist as laid out, fill and tap cells included
write_verilog $::env(NETLIST)
