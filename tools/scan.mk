SIM_TOOL := poppy
SIM_THREADS ?= 4

# SIMULATION
# poppy compiles and runs in one call, in four states from an unknown start, and exits 1 on $error. Cells take the
# kit's functional models without timing, and the SRAMs the kit's own models.
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(MACROS:%=$(SRAM_DIR)/verilog/%.v)
SIM_RUN = $(SIM_TOOL) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(SIM_THREADS) --seed 1 \
	$(CELL_MODELS) $(SRAM_MODELS)

# Scan shift through the chains of a netlist, with their lengths from the chain trace
SCAN_SHIFT_RUN = $(SIM_RUN) --top mce_scan_tb +incdir+$(SCAN_DIR) $(SCAN_NETLIST) tests/scan/mce_scan_tb.sv

# Both resets from an unknown start, on the RTL and on a netlist
RESET_RTL_RUN = $(SIM_RUN) --top mce_reset_tb $(RESET_RTL_FILES) tests/reset/mce_reset_tb.sv
RESET_NETLIST_RUN = $(SIM_RUN) --top mce_reset_tb +netlist $(RESET_NETLIST) tests/reset/mce_reset_tb.sv

# Each reset asserted in the low phase of the other domain's clock during a ring access, on the RTL. The testbench
# finds and watches signals by name through VPI, in C that poppy compiles with the sources.
RESET_CROSSING_RUN = $(SIM_RUN) --top mce_crossing_tb $(RESET_RTL_FILES) tests/crossing/mce_crossing_tb.sv \
	tests/crossing/mce_crossing_watch.c
