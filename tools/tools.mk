SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# SYNTHESIS
# gatesyn reads its settings from the environment that the Makefile exports.
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's commands; each stage script writes its own database and DEF.
PNR_RUN = $(PNR_TOOL) -exit -no_init -threads $(THREADS)

# METAL-ONLY CHANGES
# The logic difference is mapped onto the spare masters by synthesis with every other cell marked dont_use.
ECO_MAP_RUN = $(SYNTH_TOOL) tools/eco_map.tcl

# Versions for the record
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
.PHONY: tool-versions

include tools/eqcheck.mk
