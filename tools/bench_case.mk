# ONE BENCH CASE
# The bench of DESIGN built once in Verilator with the sign-off command's options, and one run of it. The SRAM
# models are the kit's with the bench's access recorder bound into them, and the clock gate is the project's model.
# The recorder imports the bench's macro log package, so it comes after the bench files.
BENCH_CASE_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_1.sv $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v $(RTL_FILES) $(call json,["bench"]["files"]) \
	tb/mce_macro_watch.sv
BENCH_CASE_BUILD = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--cc --main --exe --prefix Vbench -o bench --output-groups 4 --output-split-cfuncs 1000 \
	--Mdir $(BENCH_CASE_DIR)/obj --top-module $(BENCH_TOP) $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_CASE_FILES) \
	&& MAKEFLAGS= make -s -C $(BENCH_CASE_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
BENCH_CASE_RUN = prlimit --core=0 --stack=1000000000 $(BENCH_CASE_DIR)/obj/bench +verilator+seed+1
