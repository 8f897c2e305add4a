source flow/setup.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
file mkdir $handoff

# ONE CORNER
# Each model is written in a session that holds its own corner alone. With several corners loaded, the fast model
# takes the slow corner's clock-to-output delays. The SRAMs have a typical view only, which serves every corner
# under the SDC's 10% derate.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $stages/final/mce.odb

# CONSTRAINTS
# Functional mode as signed off, less the port drivers: the model would count a driver into every arc, and the
# chip times its own drivers against the model's pin capacitances.
set ::clock_tree_built 1
rename set_driving_cell port_driver
proc set_driving_cell {args} {
    puts "left out: set_driving_cell on [llength [lindex $args end]] ports"
}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename port_driver set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
# The model is timed on exactly the SPEF that is handed off.
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $handoff/mce_$corner.spef
read_spef $handoff/mce_$corner.spef
report_figure setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max]]
report_figure hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min]]

# TIMING MODEL
# The setup and hold arcs carry the SDC's derates and the clock-to-output arcs do not, so the chip's own cell derate
# must reach the model's delay arcs and no check derate its check arcs.
write_timing_model -library_name mce_$corner -cell_name mce $handoff/mce_$corner.lib
