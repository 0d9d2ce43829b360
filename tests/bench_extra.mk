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

.PHONY: bench-extra respin-bench-extra bench-extra-selftest

bench-extra:
	$(call bench_extra,.,$(EXTRA_RUNS),$(EXTRA_DIR)/base)

respin-bench-extra: $(RESPIN_DIR)/src.done
	$(call bench_extra,$(RESPIN_SRC),$(RESPIN_EXTRA_RUNS),$(EXTRA_DIR)/respin)

# the check must fail on a run that the bench fails: an unknown test name
bench-extra-selftest:
	if $(MAKE) --no-print-directory bench-extra EXTRA_RUNS=no_such_test,1 EXTRA_DIR=$(EXTRA_DIR)/selftest; then \
		echo "bench-extra passed an unknown test"; exit 1; fi
