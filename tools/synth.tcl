set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first, since the first library sets the units.
read_liberty -dont_use $::env(DONT_USE) $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the sign-off rtl check and
# the equivalence check pair every register of the RTL with one flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# DESIGN
set includes {}
foreach dir $::env(RTL_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $::env(TOP) {*}$includes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

synthesize
set out $::env(SYNTH_DIR)
report_results > $out/results.rpt
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/mce.v
