# The tile's final netlist leaves out taps and fillers, which have no Liberty view. The hand-off netlist
# is written from the same database with them, as the layout holds them.
read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_NETLIST)
