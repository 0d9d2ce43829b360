# bench runs beyond the twelve that design.json lists, on the base sources and on the respin's
# patched copy; a run passes when the simulator exits 0 and the last line of its log is BENCH PASS
EXTRA_DIR := $(BUILD)/bench_extra
EXTRA_RUNS := own_line_late,13 own_line_early,14
RESPIN_EXTRA_RUNS := own_line_late,13 own_line_early,14 b_early,12
BENCH_PERIOD := +period_ns=$(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# $(1) source folder, $(2) runs as test,seed, $(3) work folder
define bench_extra
	rm -rf $(3) && mkdir -p $(3)
	files="$$($(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' $(1))"; \
	failed=0; \
	for run in $(2); do \
		test=$${run%,*}; seed=$${run#*,}; log=$(3)/$$test.log; \
		if $(call rtl_sim,$(BENCH_TOP),$(GATE_MODELS) $$files,+test=$$test +seed=$$seed $(BENCH_PERIOD),$$log) \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS  test=$$test,seed=$$seed"; \
		else echo "FAIL  test=$$test,seed=$$seed"; tail -n 5 $$log; failed=1; fi; \
	done; \
	exit $$failed
endef

BENCH_TOP := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: bench-extra respin-bench-extra bench-extra-selftest bench-schedule bench-schedule-selftest

bench-extra:
	$(call bench_extra,.,$(EXTRA_RUNS),$(EXTRA_DIR)/base)

respin-bench-extra: $(RESPIN_DIR)/src.done
	$(call bench_extra,$(RESPIN_SRC),$(RESPIN_EXTRA_RUNS),$(EXTRA_DIR)/respin)

# the check must fail on a run that the bench fails: an unknown test name
bench-extra-selftest:
	if $(MAKE) --no-print-directory bench-extra EXTRA_RUNS=no_such_test,1 EXTRA_DIR=$(EXTRA_DIR)/selftest; then \
		echo "bench-extra passed an unknown test"; exit 1; fi

# Every run of design.json in the project's simulator and in Verilator, which the sign-off runs: each must pass
# in both and print the same stimulus line (line periods, B words and their cycles, random draws). The bench
# draws one random value a statement, because the order in which a simulator evaluates the arguments of one
# call is not defined.
SCHEDULE_DIR := $(BUILD)/bench_schedule
SCHEDULE_RUNS = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SCHEDULE_SWAP ?=

$(SCHEDULE_DIR)/verilator/bench: $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) design.json
	rm -rf $(SCHEDULE_DIR)/verilator
	mkdir -p $(SCHEDULE_DIR)/verilator
	files="$$($(PYTHON_EXE) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		-j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir $(SCHEDULE_DIR)/verilator \
		--top-module $(BENCH_TOP) -o bench $(GATE_MODELS) $$files > $(SCHEDULE_DIR)/verilator.log 2>&1 \
		|| { tail -n 20 $(SCHEDULE_DIR)/verilator.log; exit 1; }

bench-schedule: $(SCHEDULE_DIR)/verilator/bench
	rm -rf $(SCHEDULE_DIR)/runs && mkdir -p $(SCHEDULE_DIR)/runs
	files="$$($(PYTHON_EXE) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"; \
	failed=0; \
	for run in $(SCHEDULE_RUNS); do \
		args="$$(echo $$run | tr ',' ' ')"; name=$$(echo $$run | tr -d '+'); \
		own=$(SCHEDULE_DIR)/runs/$$name.sim.log; other=$(SCHEDULE_DIR)/runs/$$name.verilator.log; \
		$(call rtl_sim,$(BENCH_TOP),$(GATE_MODELS) $$files,$$args $(BENCH_PERIOD),$$own); \
		$(SCHEDULE_DIR)/verilator/bench $(if $(SCHEDULE_SWAP),$(SCHEDULE_SWAP),$$args) $(BENCH_PERIOD) > $$other 2>&1; \
		for log in $$own $$other; do \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
				|| { echo "FAIL  $$name: $$log does not end in BENCH PASS"; failed=1; }; \
		done; \
		line=$$(grep '^stimulus:' $$own); \
		if [ -n "$$line" ] && [ "$$line" = "$$(grep '^stimulus:' $$other)" ]; then echo "SAME  $$name  $$line"; \
		else echo "DIFFERENT  $$name"; grep -H '^stimulus:' $$own $$other; failed=1; fi; \
	done; \
	exit $$failed

# another run's stimulus in Verilator must fail the comparison
bench-schedule-selftest: $(SCHEDULE_DIR)/verilator/bench
	if $(MAKE) --no-print-directory bench-schedule SCHEDULE_RUNS=+test=workload,+seed=1 \
		SCHEDULE_SWAP="+test=workload +seed=2" > $(SCHEDULE_DIR)/selftest.log 2>&1; then \
		echo "two different stimuli compared equal"; exit 1; fi
	grep -q "^DIFFERENT  test=workload,seed=1" $(SCHEDULE_DIR)/selftest.log
	@echo "bench-schedule-selftest: another seed's stimulus fails the comparison"
