source flow/setup.tcl
read_views
read_db $stages/$::env(NETLIST_STAGE)/mce.odb

# Taps carry supplies only, so the logical netlist leaves them out.
write_verilog -remove_cells [list $tap_cell] $stages/$::env(NETLIST_STAGE)/mce.v
