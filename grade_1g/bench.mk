# 1 GHZ GRADE BENCH
# The grade's bench (grade_1g/tb) reads the shaping cases of its core_clk period from grade_1g/cases/<period in ps>.
GRADE_BENCH_LIST  := grade_1g/tb/bench.f
GRADE_BENCH_FILES := $(shell cat $(GRADE_BENCH_LIST)) tb/harwich_dss_gate_tb.sv
GRADE_CASES       := grade_1g/cases
GRADE_PERIODS_PS  := 1250 1000
GRADE_BENCH_BUILD := $(BUILD)/grade_1g/bench
GRADE_BENCH_JOBS  ?= 4

.PHONY: grade-cases-check grade-bench-wrong-period grade-bench-release-1.1 grade-bench-files grade-seed-sweep

# CASE SETS
# Every committed set must be what the model writes for its period, and the default period must still write
# tests/cases.
grade-cases-check:
	@rm -rf $(GRADE_BENCH_BUILD)/cases
	python3 model/gen_cases.py --out $(GRADE_BENCH_BUILD)/cases/default
	diff -r -x README.rst tests/cases $(GRADE_BENCH_BUILD)/cases/default
	test "$$(cd $(GRADE_CASES) && ls -d *ps | sort | tr '\n' ' ')" = "$$(printf '%sps\n' $(GRADE_PERIODS_PS) | sort | tr '\n' ' ')"
	for ps in $(GRADE_PERIODS_PS); do \
	    python3 model/gen_cases.py --period-ns $$(awk "BEGIN { print $$ps / 1000 }") \
	        --out $(GRADE_BENCH_BUILD)/cases/$${ps}ps || exit 1; \
	    diff -r $(GRADE_CASES)/$${ps}ps $(GRADE_BENCH_BUILD)/cases/$${ps}ps || exit 1; \
	done
	@echo "grade-cases-check: tests/cases and the sets of $(GRADE_PERIODS_PS) ps regenerate unchanged"

# WRONG PERIOD
# The shaping run with the set of the other period, and at a period without a set. Each run must end in BENCH FAIL
# with its own line, or the target fails. The bench is built on the grade's RTL.
GRADE_WRONG_PERIOD_DESIGN ?= grade_1g/design.json
GRADE_WRONG_PERIOD_DIR    := $(GRADE_BENCH_BUILD)/wrong_period
GRADE_WRONG_PERIOD_RUNS   := 1250ps_at_1000 1000ps_at_1250 none_at_900

grade_wrong_period_args_1250ps_at_1000 := +period_ns=1.0 +shaping_cases=$(GRADE_CASES)/1250ps
grade_wrong_period_args_1000ps_at_1250 := +period_ns=1.25 +shaping_cases=$(GRADE_CASES)/1000ps
grade_wrong_period_args_none_at_900    := +period_ns=0.9
grade_wrong_period_line_1250ps_at_1000 := CHECK FAILED \[shaping\] .*: shaping scenario 7 check 0 of 90: measured
grade_wrong_period_line_1000ps_at_1250 := CHECK FAILED \[shaping\] .*: shaping scenario 7 check 0 of 90: measured
grade_wrong_period_line_none_at_900    := CHECK FAILED \[shaping\] .*: no shaping cases for a core_clk period of 0.900 ns: $(GRADE_CASES)/900ps/shaping.hex does not exist

# run name
define grade_wrong_period_run
$(GRADE_WRONG_PERIOD_DIR)/obj/bench +verilator+seed+1 +test=shaping $(grade_wrong_period_args_$(1)) \
    > $(GRADE_WRONG_PERIOD_DIR)/$(1).log 2>&1 &
endef

define grade_wrong_period_judge
log=$(GRADE_WRONG_PERIOD_DIR)/$(1).log; \
if grep -q -E '$(grade_wrong_period_line_$(1))' $$log && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
    echo "$(1): fails as expected: $$(grep -m 1 -E '$(grade_wrong_period_line_$(1))' $$log)"; \
else \
    echo "$(1): not the expected failure: $$(grep -m 1 -E 'CHECK FAILED|BENCH' $$log || tail -1 $$log)"; status=1; \
fi;
endef

grade-bench-wrong-period: $(G1G_SRC)/applied
	@rm -rf $(GRADE_WRONG_PERIOD_DIR)
	FLOW_HOME=$(FLOW_HOME) grade_1g/bench_build.sh $(GRADE_WRONG_PERIOD_DESIGN) $(GRADE_BENCH_LIST) $(GRADE_WRONG_PERIOD_DIR)
	ulimit -s 1000000; $(foreach run,$(GRADE_WRONG_PERIOD_RUNS),$(call grade_wrong_period_run,$(run))) wait
	@status=0; $(foreach run,$(GRADE_WRONG_PERIOD_RUNS),$(call grade_wrong_period_judge,$(run))) \
	if [ $$status = 0 ]; then echo "grade-bench-wrong-period: all $(words $(GRADE_WRONG_PERIOD_RUNS)) runs fail as expected"; \
	else echo "grade-bench-wrong-period FAILED"; exit 1; fi

# RELEASE 1.1 RTL
# The grade's bench on release 1.1's RTL at 1.25 ns, through the sign-off command: release 1.1's design file and
# configuration with the grade's bench in place of release 1.1's. Coverage runs the clock gate bench too.
GRADE_RELEASE_1_1_DESIGN := $(GRADE_BENCH_BUILD)/release_1_1.json
GRADE_RELEASE_1_1_CONFIG := $(GRADE_BENCH_BUILD)/release_1_1.toml

grade-bench-release-1.1: $(ECO_SRC)/applied
	@mkdir -p $(GRADE_BENCH_BUILD)
	python3 -c 'import json, sys; release = json.load(open("eco/design.json")); grade = json.load(open("grade_1g/design.json")); \
	    release["bench"] = grade["bench"]; json.dump(release, open(sys.argv[1], "w"), indent=1)' $(GRADE_RELEASE_1_1_DESIGN)
	sed -e 's|^name = "$(ECO_NAME)"$$|name = "$(ECO_NAME)-grade-bench"|' \
	    -e 's|^design = "eco/design.json"$$|design = "$(GRADE_RELEASE_1_1_DESIGN)"|' \
	    $(foreach file,$(GRADE_BENCH_FILES),-e 's|\$$build/eco/src/tb/$(notdir $(file))"|$(file)"|g') \
	    $(ECO_CONFIG) > $(GRADE_RELEASE_1_1_CONFIG)
	grep -q '^design = "$(GRADE_RELEASE_1_1_DESIGN)"$$' $(GRADE_RELEASE_1_1_CONFIG)
	! grep -q 'eco/src/tb' $(GRADE_RELEASE_1_1_CONFIG)
	signoff run $(GRADE_RELEASE_1_1_CONFIG) --only design,bench,coverage --out $(BUILD)/signoff/grade-bench-1.1 \
	    -j $(GRADE_BENCH_JOBS)

# RANDOM STARTS
# Every case of the grade's bench on the grade's RTL from random start states, at the core_clk period of the grade's
# design file. Each log must name that period, so a run that ignored it cannot pass.
GRADE_SWEEP_SEEDS  ?= 1:3
GRADE_SWEEP_DIR    := $(GRADE_BENCH_BUILD)/seed_sweep
GRADE_SWEEP_PERIOD := $(shell python3 -c 'import json; print([c for c in json.load(open("grade_1g/design.json"))["clocks"] if c["port"] == "core_clk"][0]["period_ns"])')

grade-seed-sweep: $(G1G_SRC)/applied
	test -n "$(GRADE_SWEEP_PERIOD)"
	FLOW_HOME=$(FLOW_HOME) scripts/seed_sweep.sh -j $(GRADE_BENCH_JOBS) -s $(GRADE_SWEEP_SEEDS) -o $(GRADE_SWEEP_DIR) \
	    -d grade_1g/design.json -f $(GRADE_BENCH_LIST) -p $(GRADE_SWEEP_PERIOD)
	@ls $(GRADE_SWEEP_DIR)/*.seed*.log > /dev/null
	@period=$$(printf '%.3f' $(GRADE_SWEEP_PERIOD)); missing=$$(grep -L "core_clk period $$period ns" $(GRADE_SWEEP_DIR)/*.log); \
	if [ -n "$$missing" ]; then echo "grade-seed-sweep: not run at $$period ns: $$missing"; exit 1; fi; \
	echo "grade-seed-sweep: $$(ls $(GRADE_SWEEP_DIR)/*.log | wc -l) runs at $$period ns"

# BENCH FILES
# The grade's bench takes from tb/ the files that neither release 1.1 nor the grade changes, and holds a copy of the
# others. A file taken from tb/ must equal release 1.1's patched copy, and the gate bench's list must be the same.
grade-bench-files: $(ECO_SRC)/applied
	@status=0; for file in $(filter tb/%,$(GRADE_BENCH_FILES)); do \
	    cmp -s $$file $(ECO_SRC)/$$file || { echo "grade-bench-files: $$file differs from release 1.1's copy"; status=1; }; \
	done; \
	for file in $(GRADE_BENCH_FILES); do \
	    grep -q "\"$$file\"" signoff/$(TOP)_1g.toml || { echo "grade-bench-files: $$file is not in the gate bench"; status=1; }; \
	done; \
	test $$status = 0 && echo "grade-bench-files: $(words $(filter tb/%,$(GRADE_BENCH_FILES))) files from tb/, as release 1.1 has them"
