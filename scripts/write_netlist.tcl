# A gate-level netlist of a saved layout stage, for simulation and equivalence checks

read_db $::env(NETLIST_DB)

# Taps and fill carry no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
