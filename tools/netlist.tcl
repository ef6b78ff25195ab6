# ----------------------------------------------------------------------------
# netlist.tcl : Verilog netlist of a saved layout database
# ----------------------------------------------------------------------------
# Run as: laypnr -exit tools/netlist.tcl, with LAYOUT_DB and LAYOUT_NETLIST set.

read_db $::env(LAYOUT_DB)

# Taps, fillers and decaps carry no logic for the equivalence checker
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
