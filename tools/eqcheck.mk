EQUIVALENCE_TOOL := eqcheck

# This file is read before the Makefile sets the design and kit variables, so prerequisites that use them are
# expanded a second time.
.SECONDEXPANSION:
comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# EQUIVALENCE
# The last netlist of the placement stage against the RTL. The RTL has no scan chains, so the test inputs are held
# in functional mode and the scan outputs are taken off both sides.
EQUIVALENCE_STAGE ?= place
EQUIVALENCE_NETLIST ?= $(STAGES)/$(EQUIVALENCE_STAGE)/mce.v
EQUIVALENCE_DIR ?= $(STAGES)/equivalence
EQUIVALENCE_CLOCKS := $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN) 2>/dev/null)
EQUIVALENCE_CONSTANTS := scan_en:0 test_mode:0
EQUIVALENCE_REMOVED_PORTS := scan_out
EQUIVALENCE_BUDGET ?= 300
EQUIVALENCE_JOB := $(EQUIVALENCE_DIR)/job.yaml
# The netlist whose synthesis gives the hints; an ECO's reference netlist lies outside SYNTH_DIR.
EQUIVALENCE_SYNTH ?= $(SYNTH_DIR)
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_DIR)/in/net.v $(EQUIVALENCE_DIR)/in/stages/hints.lec

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a crash.
# eqcheck refuses paths through links, so it runs in the real folder with its inputs in in/.
EQUIVALENCE_RUN = folder=$$(realpath -e $(EQUIVALENCE_DIR)) && cd "$$folder" || exit 1; \
	start=$$(date +%s); $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; test $$status = 0

# Netlist of a layout stage, without taps
$(STAGES)/%/mce.v: $(STAGES)/%/mce.odb flow/netlist.tcl
	NETLIST_STAGE=$* $(PNR_RUN) -log $(@D)/netlist.log flow/netlist.tcl > /dev/null 2>&1 \
		|| { tail -20 $(@D)/netlist.log; exit 1; }

# The flow's synthesis again, keeping the inner stages that guide the proof. They do not change the netlist, and
# a netlist that differs from the flow's would leave hints that belong to another design, so that stops the run.
$(EQUIVALENCE_DIR)/in/stages/hints.lec: $$(EQUIVALENCE_SYNTH)/mce.v tools/eqcheck_synth.tcl
	rm -rf $(EQUIVALENCE_DIR)/in/stages $(EQUIVALENCE_DIR)/synth
	mkdir -p $(EQUIVALENCE_DIR)/in $(EQUIVALENCE_DIR)/synth
	SYNTH_DIR=$(EQUIVALENCE_DIR)/synth EQUIVALENCE_STAGES=$(EQUIVALENCE_DIR)/in/stages \
		$(SYNTH_TOOL) tools/eqcheck_synth.tcl > $(EQUIVALENCE_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/synth/synth.log; exit 1; }
	cmp $(EQUIVALENCE_SYNTH)/mce.v $(EQUIVALENCE_DIR)/synth/mce.v
	test -f $@

# Reference: the RTL as word-level cells, with library cells and macros compared at their pins
$(EQUIVALENCE_DIR)/in/ref.v: $$(RTL_FILES) $$(MACRO_LIBS) $(DESIGN)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB) $(MACRO_LIBS)) \
		$(addprefix --include ,$(RTL_INCLUDES)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
		--findings $@.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(EQUIVALENCE_DIR)/in/net.v: $(EQUIVALENCE_NETLIST) tools/eqcheck_ports.py
	@mkdir -p $(@D)
	python3 tools/eqcheck_ports.py $< $@ $(EQUIVALENCE_REMOVED_PORTS)

$(EQUIVALENCE_JOB): tools/eqcheck.yaml $(EQUIVALENCE_INPUTS) tools/eqcheck.mk
	sed -e "s|@TOP@|$(TOP)|" \
		-e "s|@LIBRARIES@|$(call quoted,$(realpath $(SLOW_LIB) $(MACRO_LIBS)))|" \
		-e "s|@CLOCKS@|$(call quoted,$(EQUIVALENCE_CLOCKS))|" \
		-e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma)$(space),$(EQUIVALENCE_CONSTANTS)))|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" $< > $@
