# ---------------------------------------------------------------------------
# write_netlist.tcl    Logic netlist of a saved layout
# ---------------------------------------------------------------------------

# Fill, decap and antenna cells carry no logic
read_db $::env(DB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
