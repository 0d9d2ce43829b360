# workload duty and full-rate power
POWER_DIR ?= $(BUILD)/power
POWER_DESIGN ?= design.json
POWER_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl
POWER_INSTANCES = $(POWER_SIGNOFF)/power/instances.tsv
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_DEF ?= $(FINAL_DIR)/$(DESIGN).def
POWER_SHARES ?= tests/power/full_rate.tsv
POWER_THREADS ?= 4
POWER_LIBS = $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

POWER_SELFTEST = $(POWER_DIR)/selftest

DUTY_MONITORS := tests/power/input_duty.sv tests/power/gate_duty.sv tests/power/macro_duty.sv
DUTY_BENCH = $(POWER_DIR)/bench/bench
design_field = $(shell $(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(POWER_DESIGN))
DUTY_TOP = $(call design_field,d["bench"]["top"])
WORKLOAD_ARGS = $(call design_field,next(a for a in d["bench"]["plusargs"] if "+test=workload" in a))
WORKLOAD_PERIOD = +period_ns=$(call design_field,d["clocks"][0]["period_ns"])

.PHONY: workload-duty workload-duty-selftest full-rate-power full-rate-power-selftest

# The bench runs in Verilator, as the sign-off runs it. The bench draws two random offsets as arguments of one
# call, and the simulators evaluate them in different orders, so the project's simulator plays another B
# schedule (12 lines a frame against 11) and its duty is not that of the sign-off's power run.
$(POWER_DIR)/bench/bench: $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) $(DUTY_MONITORS) $(POWER_DESIGN)
	rm -rf $(POWER_DIR)/bench
	mkdir -p $(POWER_DIR)/bench
	files="$(call design_field," ".join(d["files"] + d["bench"]["files"]))"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique -j $(POWER_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		--Mdir $(POWER_DIR)/bench --top-module $(DUTY_TOP) -o bench \
		$(GATE_MODELS) $$files $(DUTY_MONITORS) > $(POWER_DIR)/bench.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/bench.log; exit 1; }

# $(1) plusargs, $(2) log
define workload_run
$(DUTY_BENCH) +verilator+seed+1 $(1) $(WORKLOAD_PERIOD) > $(2) 2>&1
endef

workload-duty: $(DUTY_BENCH)
	$(call workload_run,$(WORKLOAD_ARGS),$(POWER_DIR)/workload.log) || { tail -n 5 $(POWER_DIR)/workload.log; exit 1; }
	$(PYTHON_EXE) tests/power/duty.py $(POWER_DIR)/workload.log -o $(POWER_DIR)/duty.tsv > $(POWER_DIR)/duty.txt \
		|| { cat $(POWER_DIR)/duty.txt; exit 1; }
	cat $(POWER_DIR)/duty.txt

# the table must fail on a failed run, a missing monitor and a line that it can't read
workload-duty-selftest: workload-duty
	mkdir -p $(POWER_SELFTEST)
	if $(call workload_run,+test=no_such_test +seed=1,$(POWER_SELFTEST)/failed.log); then \
		echo "the bench passed an unknown test"; exit 1; fi
	if $(PYTHON_EXE) tests/power/duty.py $(POWER_SELFTEST)/failed.log -o $(POWER_SELFTEST)/failed.tsv \
		> $(POWER_SELFTEST)/failed.txt; then echo "a failed run gave a duty table"; exit 1; fi
	grep -q "FAIL the workload run did not end in BENCH PASS" $(POWER_SELFTEST)/failed.txt
	grep -v "u_lane.u_histogram.u_macro.u_port_b_duty" $(POWER_DIR)/workload.log > $(POWER_SELFTEST)/missing.log
	if $(PYTHON_EXE) tests/power/duty.py $(POWER_SELFTEST)/missing.log -o $(POWER_SELFTEST)/missing.tsv \
		> $(POWER_SELFTEST)/missing.txt; then echo "a missing monitor gave a duty table"; exit 1; fi
	grep -q "FAIL no count for macro g_lane\[0\].u_lane.u_histogram.u_macro B" $(POWER_SELFTEST)/missing.txt
	sed 's/^\(DUTY gate .*u_hold_gate.*\) cycles/\1 cycle/' $(POWER_DIR)/workload.log > $(POWER_SELFTEST)/garbled.log
	if $(PYTHON_EXE) tests/power/duty.py $(POWER_SELFTEST)/garbled.log -o $(POWER_SELFTEST)/garbled.tsv \
		> $(POWER_SELFTEST)/garbled.txt; then echo "an unreadable line gave a duty table"; exit 1; fi
	grep -q "FAIL line [0-9]* not understood: DUTY gate .*u_hold_gate" $(POWER_SELFTEST)/garbled.txt
	@echo "workload-duty-selftest: the table fails on a failed run, a missing monitor and an unreadable line"

# $(1) duty table, $(2) full-rate shares, $(3) activity, $(4) instance table, $(5) report
define power_estimate
$(PYTHON_EXE) tests/power/power_estimate.py --duty $(1) --full-rate $(2) --activity $(3) --instances $(4) \
	--groups $(POWER_SIGNOFF)/power/clocks.log --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	--cell-lib $(POWER_CELL_LIB) $(addprefix --macro-lib ,$(POWER_LIBS)) -o $(5) > $(5).log
endef

full-rate-power: workload-duty
	$(call power_estimate,$(POWER_DIR)/duty.tsv,$(POWER_SHARES),$(POWER_ACTIVITY),$(POWER_INSTANCES),$(POWER_DIR)/power.txt) \
		|| { cat $(POWER_DIR)/power.txt.log; exit 1; }
	cat $(POWER_DIR)/power.txt

# the estimate must fail on a gate without a measured duty or a full-rate share, a register without
# activity and a missing instance table
full-rate-power-selftest: full-rate-power
	mkdir -p $(POWER_SELFTEST)
	grep -v "g_lane\[[0-9]\].u_lane.u_clock_gate" $(POWER_DIR)/duty.tsv > $(POWER_SELFTEST)/no_lane.tsv
	if $(call power_estimate,$(POWER_SELFTEST)/no_lane.tsv,$(POWER_SHARES),$(POWER_ACTIVITY),$(POWER_INSTANCES),\
		$(POWER_SELFTEST)/no_lane.txt); then \
		echo "a duty table without the lane gates gave an estimate"; exit 1; fi
	grep -q "FAIL .*:[0-9]*: gate g_lane\[\*\].u_lane.u_clock_gate has no measured duty" $(POWER_SELFTEST)/no_lane.txt.log
	grep -v "u_a_line_delay.u_hold_gate" $(POWER_SHARES) > $(POWER_SELFTEST)/no_hold.tsv
	if $(call power_estimate,$(POWER_DIR)/duty.tsv,$(POWER_SELFTEST)/no_hold.tsv,$(POWER_ACTIVITY),$(POWER_INSTANCES),\
		$(POWER_SELFTEST)/no_hold.txt); then \
		echo "a gate without a full-rate share gave an estimate"; exit 1; fi
	grep -q "FAIL .*no full-rate share for gate u_a_line_delay.u_hold_gate open" $(POWER_SELFTEST)/no_hold.txt.log
	grep -vF 'u_a_line_delay.stream\[0\]\$$_DFF_P_.CLK)' $(POWER_ACTIVITY) > $(POWER_SELFTEST)/no_clock.tcl
	if $(call power_estimate,$(POWER_DIR)/duty.tsv,$(POWER_SHARES),$(POWER_SELFTEST)/no_clock.tcl,$(POWER_INSTANCES),\
		$(POWER_SELFTEST)/no_clock.txt); then \
		echo "a register without clock activity gave an estimate"; exit 1; fi
	grep -q "FAIL no activity for pin u_a_line_delay.stream\[0\]\$$_DFF_P_.CLK" $(POWER_SELFTEST)/no_clock.txt.log
	if $(call power_estimate,$(POWER_DIR)/duty.tsv,$(POWER_SHARES),$(POWER_ACTIVITY),$(POWER_SELFTEST)/none.tsv,\
		$(POWER_SELFTEST)/none.txt); then \
		echo "a missing instance table gave an estimate"; exit 1; fi
	grep -q "FAIL can't read .*none.tsv" $(POWER_SELFTEST)/none.txt.log
	@echo "full-rate-power-selftest: the estimate fails on a gate without duty or full-rate share, a register" \
		"without activity and a missing table"
