THREADS ?= 8
DESIGN ?= design.json
VARIANT ?= base
FLOW ?= build/flow
NARROW := $(filter narrow,$(VARIANT))
# Each stage writes STAGES/STAGE/mce.odb and mce.def; the narrowed revision has a folder of its own.
STAGES := $(FLOW)$(if $(NARROW),/narrow)
CONFIG := signoff/mce$(if $(NARROW),_narrow).toml
# Own checks and hand-off views judge the final layout under LAYOUT: the revision's own, or that of an ECO.
LAYOUT ?= $(STAGES)

include tools/tools.mk

# DESIGN
json = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d$(1); print(" ".join(v) if isinstance(v,list) else v)' $(DESIGN) 2>/dev/null)
export TOP := $(call json,["top"])
export RTL_FILES := $(call json,["files"])
export RTL_INCLUDES := $(call json,["inc"] or [])

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_LIBS := $(MACROS:%=$(FLOW)/views/%.lib)
export MACRO_LEFS := $(MACROS:%=$(FLOW)/views/%.lef)
export CELL_CONTACTS := $(FLOW)/views/cell_contacts.tcl
export DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# CONSTRAINTS
# The port budgets use the clock-arrival script that the sign-off command installs beside itself.
export SDC := constraints/func.sdc
export SIGNOFF_SDC := $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC_DIR := $(patsubst %/,%,$(dir $(SIGNOFF_SDC)))

export THREADS
export FLOW
export STAGES
export VARIANT
export SYNTH_DIR := $(FLOW)/synth
CONSTRAINTS := $(wildcard constraints/*.sdc)

all: groute

# CONTENT STAMPS
# A stage is redone when the content of its sources changes, not their dates, since a fresh checkout gives every
# file a new date while the build folder keeps its results. Each stamp holds the checksums of one group of
# sources, and is rewritten only when one of them changes.
STAMPS := $(FLOW)/stamps
stamp = $(STAMPS)/$(1).sum
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
.PHONY: FORCE

# RUN-TIME MACRO VIEWS
# The Liberty copy raises the 0.04 ns slew limit of address and mask pins, which no cell meets, to the view's
# default of 0.5 ns, and gives data, chip select and write enable the same limit. Those have no limit of their own,
# and the timer holds such an input to the SDC's 1.5 ns, not to the view's default. The LEF copy gives each input pin
# a gate area, so that antenna repair sees the macros' nets.
$(FLOW)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' \
		-e 's/^\( *\)\(bus(din[01])\|pin(\(csb\|web\)[01])\) *{ *$$/&\n\1    max_transition : 0.5 ;/' $< > $@
$(FLOW)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
macro-views: $(MACRO_LIBS) $(MACRO_LEFS)

# SYNTHESIS
synth: $(SYNTH_DIR)/mce.v
# The synthesis part of the design description (top, file list, include folders and the files in them) is
# written to a file of its own, rewritten only when it changes, so that the stamp hashes what synthesis reads.
# The bench part of the description does not change the netlist.
SYNTH_DESIGN := $(STAMPS)/synth_design.txt
$(SYNTH_DESIGN): FORCE
	@mkdir -p $(@D)
	@{ echo "top $(TOP)"; echo "files $(RTL_FILES)"; echo "include $(RTL_INCLUDES)"; \
		$(if $(RTL_INCLUDES),find $(RTL_INCLUDES) -type f | LC_ALL=C sort | xargs sha256sum;) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(call stamp,synth): $(SYNTH_DESIGN)
STAMP_SOURCES_synth = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_DESIGN)
$(SYNTH_DIR)/mce.v: $(call stamp,synth) $(MACRO_LIBS) $(MACRO_LEFS)
	@test -n "$(TOP)" || { echo "no design in $(DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "" $(@D)/area.rpt

# LAYOUT STAGES
floorplan: $(STAGES)/floorplan/mce.odb
place: $(STAGES)/place/mce.odb
groute: $(STAGES)/groute/mce.odb

SETUP := flow/setup.tcl flow/settings.tcl $(CONSTRAINTS)
FLOORPLAN := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/channels.tcl flow/taps.tcl flow/power.tcl
STAMP_SOURCES_floorplan = $(SETUP) $(FLOORPLAN)
STAMP_SOURCES_place = $(SETUP) flow/place.tcl flow/channels.tcl flow/stitch.tcl flow/spares.tcl
STAMP_SOURCES_groute = $(SETUP) flow/groute.tcl
$(STAGES)/floorplan/mce.odb: $(SYNTH_DIR)/mce.v $(call stamp,floorplan)
$(STAGES)/place/mce.odb: $(STAGES)/floorplan/mce.odb $(call stamp,place) $(if $(NARROW),,$(FLOW)/narrow/place/mce.odb)
$(STAGES)/groute/mce.odb: $(STAGES)/place/mce.odb $(call stamp,groute)
$(STAGES)/%/mce.odb:
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/$*.log flow/$*.tcl > /dev/null 2>&1 \
		|| { tail -30 $(@D)/$*.log; exit 1; }
	@grep -h "^FLOW " $(@D)/$*.log || true

# NARROWED REVISION
# Same netlist and scripts, with 4% of the die height taken off the north edge, taken to GDS.
narrow:
	$(MAKE) groute gds VARIANT=narrow

# Both revisions have the same scan chains, flop for flop. They are stitched by location in the narrowed
# placement, where wires are scarcer, and the base revision takes them from there.
ifeq ($(NARROW),)
$(FLOW)/narrow/place/mce.odb: $(SYNTH_DIR)/mce.v FORCE
	$(MAKE) place VARIANT=narrow
# Only the base placement reads the order, and its prerequisites do not inherit it.
$(STAGES)/place/mce.odb: private export SCAN_ORDER := $(FLOW)/narrow/place/scan_chains.txt
endif

# PICTURES
pictures: $(STAGES)/floorplan/mce.png $(STAGES)/place/mce.png
$(STAGES)/%/mce.png: $(STAGES)/%/mce.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(<D)/mce.def PICTURE=$(abspath $@) openroad -exit -no_init -no_splash flow/picture.tcl \
		> $(<D)/picture.log 2>&1 || { tail -20 $(<D)/picture.log; exit 1; }

# PIN COMPARISON
# Both revisions are compared as their finished layouts stand. Neither is rebuilt first, and a missing one fails.
PINS_BASE ?= $(FLOW)/final/mce.def
PINS_NARROW ?= $(FLOW)/narrow/final/mce.def
compare-pins:
	scripts/compare_pins $(PINS_BASE) $(PINS_NARROW)
.PHONY: compare-pins

# CHECKS
# The narrowed revision is also held to the pins and die of the base revision.
check-floorplan: $(STAGES)/place/mce.odb
	$(if $(NARROW),$(MAKE) place VARIANT=base)
	scripts/check_floorplan $(STAGES) $(VARIANT) $(if $(NARROW),$(FLOW))

# Unconstrained endpoints, constraints that match nothing, illegal macros and open supplies fail it.
ci-flow: $(STAGES)/place/mce.odb
	for mode in func shift; do \
		MODE=$$mode MODE_SDC=constraints/$$mode.sdc $(PNR_RUN) -log $(STAGES)/place/checks_$$mode.log flow/checks.tcl > /dev/null 2>&1; \
		status=$$?; grep -h "^FLOW" $(STAGES)/place/checks_$$mode.log; test $$status = 0 || exit 1; \
	done
	$(MAKE) check-floorplan

# Constraints and taps of the placed design, as the sign-off command judges them before routing
early: $(STAGES)/place/mce.odb
	signoff run $(CONFIG) --early $(STAGES)/place/mce.def

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode. Only a proof passes, so no answer within the budget fails.
equivalence: $(EQUIVALENCE_JOB)
	$(EQUIVALENCE_RUN)

clean-flow:
	rm -rf $(addprefix $(FLOW)/,stamps views synth floorplan place groute cts route eco final narrow equivalence)

.PHONY: all macro-views views synth floorplan place groute narrow pictures check-floorplan ci-flow early equivalence clean-flow
.DELETE_ON_ERROR:

# CONTINUOUS INTEGRATION
# Model self-test, generated cases, the bench through the sign-off command, the flow through placement with its
# checks, equivalence of the placed netlist and the early sign-off run.
ci:
	scripts/run_ci
.PHONY: ci

# README PICTURE
# The small layout picture at the head of the README, from the placed database of the base revision. It is drawn
# at 1600 pixels, where the cells still show, and scaled down to 800 with ImageMagick.
readme-picture: $(FLOW)/place/mce.png
	@mkdir -p doc/images
	convert $< -resize 800x doc/images/mce_placed.png
.PHONY: readme-picture

# SCAN CHECKS
# The chains are stitched inside the placement stage, which writes their order beside its database. The shift
# check traces every chain in the netlist and shifts a pattern through all of them; the reset check starts the RTL
# and the placed netlist unknown and looks for unknown control outputs after both resets. The crossing check
# asserts each reset in the low phase of the other domain's clock during a ring access, and fails on a clock-gate
# enable or register input of that domain that changes before the next rising edge. SCAN_NETLIST, RESET_RTL_DIR
# and RESET_NETLIST take other inputs.
include tools/scan.mk
$(STAGES)/place/scan_chains.txt: $(STAGES)/place/mce.odb ;

SCAN_NETLIST ?= $(STAGES)/place/mce.v
SCAN_CHAINS ?= $(STAGES)/place/scan_chains.txt
SCAN_UNSCANNED ?= 0
SCAN_DIR ?= $(STAGES)/scan
RESET_RTL_DIR ?= rtl
RESET_RTL_FILES = $(RTL_FILES:rtl/%=$(RESET_RTL_DIR)/%)
RESET_NETLIST ?= $(STAGES)/place/mce.v
RESET_DIR ?= $(STAGES)/reset

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_chains tests/scan/mce_scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh
	@start=$$(date +%s); scripts/scan_chains $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/chains.svh $(SCAN_UNSCANNED) \
		> $(SCAN_DIR)/trace.log 2>&1; trace=$$?; cat $(SCAN_DIR)/trace.log; \
	$(SCAN_SHIFT_RUN) > $(SCAN_DIR)/shift.log 2>&1; shift=$$?; \
	grep -E "^(chain|scan shift)|ERROR" $(SCAN_DIR)/shift.log; \
	echo "scan shift: trace exit $$trace, simulation exit $$shift after $$(( $$(date +%s) - start )) s"; \
	test $$trace = 0 && test $$shift = 0 && grep -q "^scan shift: all 17 chains passed" $(SCAN_DIR)/shift.log

reset-x: $(RESET_RTL_FILES) tests/reset/mce_reset_tb.sv
	@mkdir -p $(RESET_DIR)
	@$(RESET_RTL_RUN) > $(RESET_DIR)/rtl.log 2>&1; status=$$?; grep "is unknown" $(RESET_DIR)/rtl.log | head -10; \
		grep -E "^reset|ERROR" $(RESET_DIR)/rtl.log; echo "reset, RTL: simulation exit $$status"; \
		test $$status = 0 && grep -q "^reset: no control output unknown" $(RESET_DIR)/rtl.log

reset-crossing: $(RESET_RTL_FILES) tests/crossing/mce_crossing_tb.sv tests/crossing/mce_crossing_watch.c
	@mkdir -p $(RESET_DIR)
	@start=$$(date +%s); timeout 600 $(RESET_CROSSING_RUN) > $(RESET_DIR)/crossing.log 2>&1; status=$$?; \
		grep -E "^FAIL|error:" $(RESET_DIR)/crossing.log | awk -F ': ' '!seen[$$1]++' | head -60; \
		grep -E "^(reset crossing|ERROR)" $(RESET_DIR)/crossing.log; \
		echo "reset crossing, RTL: simulation exit $$status after $$(( $$(date +%s) - start )) s, log in $(RESET_DIR)/crossing.log"; \
		test $$status = 0 && grep -q "^reset crossing: [0-9]* cases passed, 0 failed$$" $(RESET_DIR)/crossing.log

reset-x-netlist: $(RESET_NETLIST) tests/reset/mce_reset_tb.sv
	@mkdir -p $(RESET_DIR)
	@$(RESET_NETLIST_RUN) > $(RESET_DIR)/netlist.log 2>&1; status=$$?; grep "is unknown" $(RESET_DIR)/netlist.log | head -10; \
		grep -E "^reset|ERROR" $(RESET_DIR)/netlist.log; echo "reset, netlist: simulation exit $$status"; \
		test $$status = 0 && grep -q "^reset: no control output unknown" $(RESET_DIR)/netlist.log

scan-checks: scan-shift reset-x reset-crossing reset-x-netlist
.PHONY: scan-shift reset-x reset-crossing reset-x-netlist scan-checks

# RTL COMPARISON
# Every bench run on the RTL of COMPARE_REF and on the working tree's (or COMPARE_RTL_DIR's), compared at the
# ports cycle by cycle.
include tools/compare.mk
COMPARE_REF ?= 39bd68e
compare-rtl:
	COMPARE_BUILD='$(COMPARE_BUILD)' COMPARE_SIM='$(COMPARE_SIM)' \
		scripts/compare_rtl $(COMPARE_REF) $(COMPARE_RTL_DIR)
.PHONY: compare-rtl

# FOUR-STATE BENCH
# Every run of the design description's bench in the four-state simulator, which starts every variable unknown.
include tools/bench.mk

# ONE BENCH CASE
# One case of tests/cases, named by CASE, through the bench as the sign-off command builds it, for the cases that
# stay out of the design description's runs (prior_late_mid, which fails, and prior_restart_200). BENCH_CASE_ARGS
# adds plusargs. It passes only when the run exits 0 with BENCH PASS as its last line, the simulator's closing
# report aside.
include tools/bench_case.mk
BENCH_CASE_DIR ?= build/bench_case
BENCH_CASE_TB := $(call json,["bench"]["files"]) tb/mce_macro_watch.sv

$(BENCH_CASE_DIR)/obj/bench: $(RTL_FILES) $(BENCH_CASE_TB) $(DESIGN)
	@mkdir -p $(BENCH_CASE_DIR)
	@echo "bench-case: building the bench, log in $(BENCH_CASE_DIR)/build.log"
	@{ $(BENCH_CASE_BUILD); } > $(BENCH_CASE_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_CASE_DIR)/build.log; exit 1; }
	@touch $@

bench-case:
	@test -n "$(CASE)" && test -f tests/cases/$(CASE)/meta.hex \
		|| { echo "bench-case: CASE=$(CASE) names no case of tests/cases"; exit 1; }
	@$(MAKE) --no-print-directory $(BENCH_CASE_DIR)/obj/bench
	@log=$(BENCH_CASE_DIR)/$(CASE).log; \
	$(BENCH_CASE_RUN) +test=$(CASE) $(BENCH_CASE_ARGS) +period_ns=$(BENCH_PERIOD) < /dev/null > $$log.raw 2>&1; \
	status=$$?; grep -v -E '^ *[0-9]+ (Reading|Writing) ' $$log.raw > $$log; rm -f $$log.raw; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	grep -E '^(ERROR|BENCH)' $$log | head -n 5; \
	echo "bench-case: $(CASE) exit $$status, log in $$log"; \
	test $$status = 0 && test "$$last" = "BENCH PASS" && ! grep -q '^BENCH FAIL' $$log
.PHONY: bench-case

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database of the one before; global routing above stays a check of the placement.
cts: $(STAGES)/cts/mce.odb
route: $(STAGES)/route/mce.odb
eco: $(STAGES)/eco/mce.odb
final: $(STAGES)/final/mce.odb
gds: $(STAGES)/final/mce.gds

CORNERS := flow/corners.tcl
STAMP_SOURCES_cts = $(SETUP) $(CORNERS) flow/cts.tcl
STAMP_SOURCES_route = $(SETUP) $(CORNERS) flow/route.tcl flow/contacts.tcl
STAMP_SOURCES_eco = $(SETUP) $(CORNERS) flow/eco.tcl flow/contacts.tcl
STAMP_SOURCES_contacts = flow/cell_contacts.py
STAMP_SOURCES_final = $(SETUP) $(CORNERS) flow/finish.tcl
STAMP_SOURCES_gds = flow/stream.py
$(STAGES)/cts/mce.odb: $(STAGES)/place/mce.odb $(call stamp,cts)
$(STAGES)/route/mce.odb: $(STAGES)/cts/mce.odb $(call stamp,route) $(CELL_CONTACTS)
# The repair round on the routed wires, extracted with the kit's rules at their maximum and minimum
$(STAGES)/eco/mce.odb: export ECO_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(STAGES)/eco/mce.odb: export ECO_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
$(STAGES)/eco/mce.odb: $(STAGES)/route/mce.odb $(call stamp,eco) $(CELL_CONTACTS)

# Contacts inside cells that the cell LEF leaves out, added to the cells as obstructions before detailed routing
# (flow/cell_contacts.py). The list is rewritten only when its script changes.
$(CELL_CONTACTS): $(call stamp,contacts)
	@mkdir -p $(@D)
	$(PYTHON) flow/cell_contacts.py $(CELL_LEF) $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $@
$(STAGES)/final/mce.odb: $(STAGES)/eco/mce.odb $(call stamp,final)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/final.log flow/finish.tcl > /dev/null 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	@grep -h "^FLOW " $(@D)/final.log || true

# The GDS is streamed from the final DEF with the kit's cell layouts and the SRAM layouts.
PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LEFS := $(TECH_LEF) $(CELL_LEF) $(abspath $(MACRO_LEFS))
STREAM_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
$(STAGES)/final/mce.gds: $(STAGES)/final/mce.odb $(call stamp,gds)
	$(PYTHON) flow/stream.py $(STAGES)/final/mce.def $@ mce $(PLATFORM_DIR)/sky130hd.lyt $(STREAM_LEFS) -- $(STREAM_GDS) \
		> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

# CLOCK FIGURES
# Insertion delay, skew and clock-pin slew of both clocks at both corners, on the final database.
clocks: $(LAYOUT)/clocks/clocks.rpt
$(LAYOUT)/clocks/clocks.rpt: export ECO_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(LAYOUT)/clocks/clocks.rpt: export ECO_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
$(LAYOUT)/clocks/clocks.rpt: $(LAYOUT)/final/mce.odb $(SETUP) $(CORNERS) flow/clocks.tcl
	@mkdir -p $(@D)
	STAGES=$(LAYOUT) $(PNR_RUN) -log $(@D)/clocks.log flow/clocks.tcl > /dev/null 2>&1 || { tail -30 $(@D)/clocks.log; exit 1; }
	@grep -h "^FLOW " $(@D)/clocks.log
.PHONY: clocks

# SPARE CLUSTERS
# Positions, count, area and utilization of the spare clusters on the final layout, and the distance from every
# logic cell to its nearest cluster.
spares: $(LAYOUT)/spares/spares.rpt
$(LAYOUT)/spares/spares.rpt: $(LAYOUT)/final/mce.odb flow/spares_report.tcl flow/channels.tcl $(SETUP)
	@mkdir -p $(@D)
	DEF=$(LAYOUT)/final/mce.def SPARES_REPORT=$@ $(OPENROAD_CHECK) -log $(@D)/spares.log flow/spares_report.tcl \
		> /dev/null 2>&1 || { tail -5 $(@D)/spares.log; exit 1; }
	@grep -h "^FLOW " $(@D)/spares.log
.PHONY: spares

# SRAM INPUT SLEW
# The worst slew at each kind of SRAM input pin on the final layout, at the slow corner. OpenROAD extracts and times
# the final DEF, as the sign-off command does: the router's own extraction and timer read these nets up to a sixth
# apart from it, and gave no slew at all behind a cell whose input is tied.
sram-slew: export ECO_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
sram-slew: $(STAGES)/final/mce.odb flow/sram_slew.tcl
	$(OPENROAD_CHECK) -log $(STAGES)/final/sram_slew.log flow/sram_slew.tcl > /dev/null 2>&1 \
		|| { tail -5 $(STAGES)/final/sram_slew.log; exit 1; }
	@grep -h "^FLOW " $(STAGES)/final/sram_slew.log
.PHONY: sram-slew

# SUPPLY FEED POINTS
# Met5 belongs to the chip, so the SRAM rings join the block grid only through the chip's met5 straps. Grid and IR
# analysis feed each supply where those straps cross our met4 straps and the rings. The check judges the committed
# points: the block grid in one piece, and every island and every macro fed.
SOURCES := $(CONFIG:.toml=.sources.toml)
power-sources: $(LAYOUT)/final/mce.def scripts/power_sources $(MACRO_LEFS)
	python3 scripts/power_sources $(LAYOUT)/final/mce.def $(SOURCES) $(MACRO_LEFS)
check-power-sources: $(LAYOUT)/final/mce.def scripts/power_sources $(MACRO_LEFS)
	python3 scripts/power_sources --check $(LAYOUT)/final/mce.def $(SOURCES) $(MACRO_LEFS)
.PHONY: power-sources check-power-sources

# STATIC IR DROP
# The sign-off drop analysis stops on the split supplies, so this check stands in for it. The block grid and each
# SRAM ring are solved apart, fed only at the points in SOURCES. Each cell draws its power from the workload run
# of the last whole sign-off run of the variant, and each SRAM draws the limits file's figure. The check fails
# above the limit on either rail.
IR_DIR := $(LAYOUT)/ir
IR_POWER ?= build/signoff/$(VARIANT)/power/instances.tsv
IR_LIMITS := signoff/mce.limits.toml
check-ir: THREADS = 4
check-ir: $(LAYOUT)/final/mce.def $(SOURCES) $(IR_POWER) $(IR_LIMITS) flow/ir.tcl $(MACRO_LEFS)
	@mkdir -p $(IR_DIR)
	@start=$$(date +%s); \
	DEF=$(LAYOUT)/final/mce.def IR_DIR=$(IR_DIR) IR_SOURCES=$(SOURCES) IR_LIMITS=$(IR_LIMITS) IR_POWER=$(IR_POWER) \
		$(PNR_RUN) -log $(IR_DIR)/ir.log flow/ir.tcl > /dev/null 2>&1; status=$$?; \
	grep -h "^IR " $(IR_DIR)/ir.log; test $$status = 0 || tail -1 $(IR_DIR)/ir.log; \
	echo "check-ir: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status = 0 && test $$(grep -c "^IR rail [A-Z]*: worst .*: pass$$" $(IR_DIR)/ir.log) = 2
.PHONY: check-ir

# SIGN-OFF
# From a clean flow folder both revisions are built to GDS, the feed points are regenerated (the files are
# committed, so a change shows in git), and the sign-off command runs on both levels side by side. The project's own
# checks then run on both layouts whatever the command's verdicts, and the target fails at the end if the command
# failed on either level.
OWN_CHECKS := check-floorplan scan-checks check-power-sources check-ir clocks
LEVELS := base:mce narrow:mce_narrow
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff:
	@mkdir -p build/signoff
	$(MAKE) clean-flow
	$(MAKE) gds
	$(MAKE) narrow
	$(MAKE) power-sources
	$(MAKE) power-sources VARIANT=narrow
	@for level in $(LEVELS); do \
		out=$${level%%:*}; config=$${level#*:}; \
		signoff run signoff/$$config.toml --out build/signoff/$$out -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) \
			> build/signoff/$$out.log 2>&1 & echo $$! > build/signoff/$$out.pid; \
	done; \
	statuses=""; for level in $(LEVELS); do \
		out=$${level%%:*}; wait $$(cat build/signoff/$$out.pid); statuses="$$statuses $$?"; rm build/signoff/$$out.pid; \
		tail -n 1 build/signoff/$$out.log; \
	done; \
	echo $$statuses > build/signoff/status
	$(MAKE) own-checks
	$(MAKE) own-checks VARIANT=narrow
	$(MAKE) compare-pins
	@test "$$(cat build/signoff/status)" = "0 0" || { echo "the sign-off command failed on a level"; exit 1; }

own-checks: $(OWN_CHECKS)

.PHONY: cts route eco final gds signoff own-checks

# HAND-OFF VIEWS
# GDS, abstract, netlists, SDC, pin list, and a timing model with its SPEF at each corner, all from the final
# database into STAGES/handoff.
HANDOFF := $(LAYOUT)/handoff
VIEWS_CHECK := $(LAYOUT)/views_check
export HANDOFF VIEWS_CHECK
VIEW_CORNERS := ss tt ff
CORNER_LIB_ss := $(SLOW_LIB)
CORNER_LIB_tt := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff := $(FAST_LIB)
# The kit's extraction rules at their maximum, nominal and minimum, as the sign-off command pairs them with the
# slow, typical and fast corner.
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CORNER_RULES_ss := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
CORNER_RULES_tt := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
CORNER_RULES_ff := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

HANDOFF_SDC := $(HANDOFF)/sdc/func.sdc $(HANDOFF)/sdc/shift.sdc $(HANDOFF)/sdc/mce.sdc
HANDOFF_VIEWS := $(HANDOFF)/mce.gds $(HANDOFF)/mce.lef $(HANDOFF)/mce.v $(HANDOFF)/mce_pg.v $(HANDOFF)/mce_pins.csv \
	$(VIEW_CORNERS:%=$(HANDOFF)/mce_%.lib) $(VIEW_CORNERS:%=$(HANDOFF)/mce_%.spef) $(HANDOFF_SDC)
views: $(HANDOFF_VIEWS)

$(HANDOFF)/mce.gds: $(LAYOUT)/final/mce.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mce.lef $(HANDOFF)/mce.v $(HANDOFF)/mce_pg.v &: $(LAYOUT)/final/mce.odb $(SETUP) flow/abstract.tcl
	@mkdir -p $(HANDOFF)/log
	STAGES=$(LAYOUT) $(PNR_RUN) -log $(HANDOFF)/log/abstract.log flow/abstract.tcl > /dev/null 2>&1 \
		|| { tail -30 $(HANDOFF)/log/abstract.log; exit 1; }

# Each corner is a session of its own, with that corner's cells and extraction rules alone.
$(HANDOFF)/mce_%.lib $(HANDOFF)/mce_%.spef: $(LAYOUT)/final/mce.odb $(SETUP) flow/timing_model.tcl
	@mkdir -p $(HANDOFF)/log
	STAGES=$(LAYOUT) CORNER=$* CORNER_LIB=$(CORNER_LIB_$*) CORNER_RULES=$(CORNER_RULES_$*) $(PNR_RUN) -log $(HANDOFF)/log/model_$*.log \
		flow/timing_model.tcl > /dev/null 2>&1 || { tail -30 $(HANDOFF)/log/model_$*.log; exit 1; }
	@grep -h "^FLOW " $(HANDOFF)/log/model_$*.log

# The SDC of both modes as signed off, with the common file that they source beside them.
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mce_pins.csv: $(LAYOUT)/final/mce.odb scripts/pin_list
	@mkdir -p $(@D)
	scripts/pin_list $(LAYOUT)/final/mce.def $@

# Reads every view back with the open tools and compares the models' port timing with the netlist's at each
# corner. It reads the views as they stand, so a missing one fails rather than being built.
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads $(THREADS)
check-views: export STAGES := $(LAYOUT)
check-views:
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/*.log $(VIEWS_CHECK)/*.slack $(VIEWS_CHECK)/compare_*.txt
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "VIEWS failed missing view $$view"; failed=1; }; done; \
	run() { log=$(VIEWS_CHECK)/$$1.log; shift; "$$@" > $$log 2>&1; status=$$?; \
		grep -h "^VIEWS" $$log; grep -h "ERROR" $$log | head -5; \
		test $$status = 0 || { echo "VIEWS failed $$(basename $$log .log) (exit $$status, see $$log)"; failed=1; }; }; \
	run gds $(PYTHON) flow/gds_check.py $(HANDOFF)/mce.gds $(HANDOFF)/mce.lef mce; \
	run layout env VIEW_CHECK=layout $(OPENROAD_CHECK) flow/views_check.tcl; \
	$(foreach corner,$(VIEW_CORNERS),\
	run model_$(corner) env VIEW_CHECK=model CORNER=$(corner) $(OPENROAD_CHECK) flow/views_check.tcl; \
	run netlist_$(corner) env VIEW_CHECK=netlist CORNER=$(corner) CORNER_LIB=$(CORNER_LIB_$(corner)) \
		$(OPENROAD_CHECK) flow/views_check.tcl;) \
	run supply env VIEW_CHECK=supply CORNER=tt CORNER_LIB=$(CORNER_LIB_tt) $(OPENROAD_CHECK) flow/views_check.tcl; \
	for mode in func shift; do \
		run sdc_$$mode env VIEW_CHECK=sdc MODE=$$mode CORNER=ss CORNER_LIB=$(CORNER_LIB_ss) $(OPENROAD_CHECK) \
			flow/views_check.tcl; \
	done; \
	echo "Port slack, model in a top against the netlist with its SPEF (ns)"; \
	printf "%-6s  %-22s  %5s  %8s  %8s  %-15s  %6s  %s\n" corner path ports netlist model "worst at" diff "largest at"; \
	cat $(VIEW_CORNERS:%=$(VIEWS_CHECK)/compare_%.txt) 2>/dev/null; \
	echo "check-views: $$( [ $$failed = 0 ] && echo passed || echo FAILED )"; \
	test $$failed = 0

.PHONY: check-views
