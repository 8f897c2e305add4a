source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corner_stage eco
set_propagated_clock [all_clocks]

# FILL
# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

report_design_area
save_stage final

# FIGURES
# Extraction drops the router's patches, so it comes after the database and the DEF are written.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_figures
