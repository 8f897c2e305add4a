source flow/setup.tcl
read_views
read_db $stages/final/mce.odb
set handoff $::env(HANDOFF)
file mkdir $handoff

# ABSTRACT
# Met1 to met4 belong to the block over its whole die, so each occupied layer is closed by one obstruction the size
# of the die. Grown wire shapes would leave gaps between them that a chip router could take for free tracks. The
# supply pins lie under the met4 obstruction and are reached from met5 only, as the chip grid does.
write_abstract_lef -bloat_occupied_layers $handoff/mce.lef

# NETLISTS
# Taps and fill hold no logic and no devices, so both netlists leave them out.
set physical_only [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_only $handoff/mce.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff/mce_pg.v
