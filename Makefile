THREADS ?= 8
DESIGN ?= design.json
VARIANT ?= base
FLOW ?= build/flow
NARROW := $(filter narrow,$(VARIANT))
# Each stage writes STAGES/STAGE/mce.odb and mce.def; the narrowed revision has a folder of its own.
STAGES := $(FLOW)$(if $(NARROW),/narrow)
CONFIG := signoff/mce$(if $(NARROW),_narrow).toml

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
# default of 0.5 ns. The LEF copy gives each input pin a gate area, so that antenna repair sees the macros' nets.
$(FLOW)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@
$(FLOW)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
views: $(MACRO_LIBS) $(MACRO_LEFS)

# SYNTHESIS
synth: $(SYNTH_DIR)/mce.v
STAMP_SOURCES_synth = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(DESIGN)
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
STAMP_SOURCES_place = $(SETUP) flow/place.tcl flow/channels.tcl flow/stitch.tcl
STAMP_SOURCES_groute = $(SETUP) flow/groute.tcl
$(STAGES)/floorplan/mce.odb: $(SYNTH_DIR)/mce.v $(call stamp,floorplan)
$(STAGES)/place/mce.odb: $(STAGES)/floorplan/mce.odb $(call stamp,place)
$(STAGES)/groute/mce.odb: $(STAGES)/place/mce.odb $(call stamp,groute)
$(STAGES)/%/mce.odb:
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/$*.log flow/$*.tcl > /dev/null 2>&1 \
		|| { tail -30 $(@D)/$*.log; exit 1; }
	@grep -h "^FLOW " $(@D)/$*.log || true

# NARROWED REVISION
# Same netlist and scripts, with 4% of the die height taken off the north edge.
narrow:
	$(MAKE) groute VARIANT=narrow

# PICTURES
pictures: $(STAGES)/floorplan/mce.png $(STAGES)/place/mce.png
$(STAGES)/%/mce.png: $(STAGES)/%/mce.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(<D)/mce.def PICTURE=$(abspath $@) openroad -exit -no_init -no_splash flow/picture.tcl \
		> $(<D)/picture.log 2>&1 || { tail -20 $(<D)/picture.log; exit 1; }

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
	rm -rf $(addprefix $(FLOW)/,stamps views synth floorplan place groute cts route final narrow equivalence)

.PHONY: all views synth floorplan place groute narrow pictures check-floorplan ci-flow early equivalence clean-flow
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
# and the placed netlist unknown and looks for unknown control outputs after both resets. SCAN_NETLIST,
# RESET_RTL_DIR and RESET_NETLIST take other inputs.
include tools/scan.mk
$(STAGES)/place/scan_chains.txt: $(STAGES)/place/mce.odb ;

SCAN_NETLIST ?= $(STAGES)/place/mce.v
SCAN_DIR ?= $(STAGES)/scan
RESET_RTL_DIR ?= rtl
RESET_RTL_FILES = $(RTL_FILES:rtl/%=$(RESET_RTL_DIR)/%)
RESET_NETLIST ?= $(STAGES)/place/mce.v
RESET_DIR ?= $(STAGES)/reset

scan-shift: $(SCAN_NETLIST) $(STAGES)/place/scan_chains.txt scripts/scan_chains tests/scan/mce_scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh
	@start=$$(date +%s); scripts/scan_chains $(SCAN_NETLIST) $(STAGES)/place/scan_chains.txt $(SCAN_DIR)/chains.svh \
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

reset-x-netlist: $(RESET_NETLIST) tests/reset/mce_reset_tb.sv
	@mkdir -p $(RESET_DIR)
	@$(RESET_NETLIST_RUN) > $(RESET_DIR)/netlist.log 2>&1; status=$$?; grep "is unknown" $(RESET_DIR)/netlist.log | head -10; \
		grep -E "^reset|ERROR" $(RESET_DIR)/netlist.log; echo "reset, netlist: simulation exit $$status"; \
		test $$status = 0 && grep -q "^reset: no control output unknown" $(RESET_DIR)/netlist.log

scan-checks: scan-shift reset-x reset-x-netlist
.PHONY: scan-shift reset-x reset-x-netlist scan-checks

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database of the one before; global routing above stays a check of the placement.
cts: $(STAGES)/cts/mce.odb
route: $(STAGES)/route/mce.odb
final: $(STAGES)/final/mce.odb
gds: $(STAGES)/final/mce.gds

CORNERS := flow/corners.tcl
STAMP_SOURCES_cts = $(SETUP) $(CORNERS) flow/cts.tcl
STAMP_SOURCES_route = $(SETUP) $(CORNERS) flow/route.tcl
STAMP_SOURCES_final = $(SETUP) $(CORNERS) flow/finish.tcl
STAMP_SOURCES_gds = flow/stream.py
$(STAGES)/cts/mce.odb: $(STAGES)/place/mce.odb $(call stamp,cts)
$(STAGES)/route/mce.odb: $(STAGES)/cts/mce.odb $(call stamp,route)
$(STAGES)/final/mce.odb: $(STAGES)/route/mce.odb $(call stamp,final)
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
clocks: $(STAGES)/clocks/clocks.rpt
$(STAGES)/clocks/clocks.rpt: $(STAGES)/final/mce.odb $(SETUP) $(CORNERS) flow/clocks.tcl
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/clocks.log flow/clocks.tcl > /dev/null 2>&1 || { tail -30 $(@D)/clocks.log; exit 1; }
	@grep -h "^FLOW " $(@D)/clocks.log
.PHONY: clocks

# SUPPLY FEED POINTS
# Met5 belongs to the chip, so the SRAM rings join the block grid only through the chip's met5 straps. Grid and IR
# analysis feed each supply where those straps cross our met4 straps and the rings. The check judges the committed
# points: the block grid in one piece, and every island and every macro fed.
SOURCES := $(CONFIG:.toml=.sources.toml)
power-sources: $(STAGES)/final/mce.def scripts/power_sources $(MACRO_LEFS)
	python3 scripts/power_sources $(STAGES)/final/mce.def $(SOURCES) $(MACRO_LEFS)
check-power-sources: $(STAGES)/final/mce.def scripts/power_sources $(MACRO_LEFS)
	python3 scripts/power_sources --check $(STAGES)/final/mce.def $(SOURCES) $(MACRO_LEFS)
.PHONY: power-sources check-power-sources

# SIGN-OFF
# From a clean flow folder to GDS, then the sign-off command and the project's own checks.
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	signoff run $(CONFIG) --out build/signoff/$(VARIANT) -j $(THREADS) $(if $(RECORD),--record)
	$(MAKE) check-floorplan scan-checks check-power-sources clocks

.PHONY: cts route final gds signoff
