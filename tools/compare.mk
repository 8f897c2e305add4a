# RTL COMPARISON
# scripts/compare_rtl builds each RTL version once with COMPARE_BUILD and runs every bench run from that build
# with COMPARE_SIM. It sets COMPARE_WORK (the version's build folder), COMPARE_TOP, COMPARE_FILES, COMPARE_THREADS
# and, for a run, COMPARE_ARGS.
#
# The comparison runs in Verilator, with the sign-off command's options. It compares two-state runs, so unknown
# values are not compared; the four-state bench is tools/bench.mk.
COMPARE_BUILD = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--cc --main --exe --prefix Vbench -o bench --output-groups 4 --output-split-cfuncs 1000 \
	--Mdir $$COMPARE_WORK --top-module $$COMPARE_TOP tests/models/sky130_fd_sc_hd__sdlclkp_1.sv $$COMPARE_FILES \
	&& MAKEFLAGS= make -s -C $$COMPARE_WORK -f Vbench.mk -j $$COMPARE_THREADS OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
COMPARE_SIM = prlimit --core=0 --stack=1000000000 $$COMPARE_WORK/bench +verilator+seed+1 $$COMPARE_ARGS
