# FOUR-STATE BENCH
# poppy compiles and runs in one call. With --cache the first run keeps its compiled image in BENCH_DIR/cache and
# every later run starts from that image, so all runs of the bench share one build. The options belong to the
# image's key, so every run gets exactly the same ones and only the plusargs differ.
BENCH_DIR ?= $(FLOW)/bench
BENCH_TOP = $(call json,["bench"]["top"])
BENCH_PERIOD = $(call json,["clocks"][0]["period_ns"])
BENCH_SECONDS = $(call json,["bench"]["seconds"])
BENCH_INCLUDES = $(RTL_INCLUDES) $(call json,["bench"]["inc"] or [])

# The kit's SRAM models come with SIM_RUN, and the bench's access recorder binds into them.
BENCH_MODELS ?= tb/mce_macro_watch.sv
BENCH_SIM = $(SIM_RUN) --cache $(BENCH_DIR)/cache --top $(BENCH_TOP) $(addprefix +incdir+,$(BENCH_INCLUDES)) \
	$(BENCH_MODELS) $(RTL_FILES) $(call json,["bench"]["files"])

# Each run of DESIGN's bench, with the first clock's period added last as the sign-off command adds it. A run is
# named after its plusargs, less the case folder that a patched copy's runs name. A run
# passes on exit 0 within the bench's seconds, with BENCH PASS as the last line of its output and no BENCH FAIL,
# ERROR or FATAL line. The SRAM models' line for every access is left out of the logs.
bench-four-state:
	@rm -rf $(BENCH_DIR)/runs $(BENCH_DIR)/runs.txt $(BENCH_DIR)/cache
	@mkdir -p $(BENCH_DIR)/runs
	@test -n "$(BENCH_TOP)" && test -n "$(BENCH_PERIOD)" && test -n "$(BENCH_SECONDS)" \
		|| { echo "bench-four-state: $(DESIGN) gives no bench top, clock period or bench seconds"; exit 1; }
	@python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(DESIGN) > $(BENCH_DIR)/runs.txt && test -s $(BENCH_DIR)/runs.txt \
		|| { echo "bench-four-state: $(DESIGN) lists no bench runs"; exit 1; }
	@start=$$(date +%s%N); passed=0; total=0; \
	while IFS= read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/ +cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g'); log=$(BENCH_DIR)/runs/$$name; \
		begin=$$(date +%s%N); \
		{ timeout $(BENCH_SECONDS) $(BENCH_SIM) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null 2> $$log.err; \
			echo $$? > $$log.status; } | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $$log.log; \
		status=$$(cat $$log.status); last=$$(tail -n 1 $$log.log); \
		grep -q -E '^(BENCH FAIL|ERROR|FATAL)' $$log.log $$log.err; found=$$?; \
		if test "$$status" = 0 && test "$$last" = "BENCH PASS" && test $$found = 1; then \
			verdict=PASS; why=""; passed=$$((passed + 1)); \
		elif test "$$status" = 124; then \
			verdict=FAIL; why="timed out after $(BENCH_SECONDS) s"; \
		else \
			verdict=FAIL; why="exit $$status: $$(grep -m 1 -h -E '^(BENCH FAIL|ERROR|FATAL)|error:' $$log.log $$log.err \
				|| echo "$$last")"; \
		fi; \
		ms=$$(( ($$(date +%s%N) - begin) / 1000000 )); total=$$((total + 1)); \
		printf '%-40s %s %4d.%d s%s\n' "$$name" $$verdict $$((ms / 1000)) $$((ms % 1000 / 100)) "$${why:+  $$why}"; \
	done < $(BENCH_DIR)/runs.txt; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	images=$$(ls $(BENCH_DIR)/cache/*.image 2> /dev/null | wc -l); \
	echo "bench-four-state: $$passed of $$total runs passed in $$((ms / 1000)).$$((ms % 1000 / 100)) s," \
		"compiled images $$images, logs in $(BENCH_DIR)/runs"; \
	test $$passed = $$total
.PHONY: bench-four-state
