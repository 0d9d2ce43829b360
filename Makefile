DESIGN := fusion_engine
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/base
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
PYTHON_EXE ?= python3
.DEFAULT_GOAL := all

# extraction rules of each corner: the platform's nominal rules with the capacitance scaled as
# sign-off scales it, 1.12 at the slow corner and 0.88 at the fast one
RCX_NOMINAL := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
export RCX_MAX_RULES := $(abspath $(BUILD)/rcx/max.rules)
export RCX_MIN_RULES := $(abspath $(BUILD)/rcx/min.rules)

$(RCX_MAX_RULES): $(RCX_NOMINAL) scripts/scale_rules.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/scale_rules.py $< 1.12 -o $@

$(RCX_MIN_RULES): $(RCX_NOMINAL) scripts/scale_rules.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/scale_rules.py $< 0.88 -o $@

# copies of the SRAM LEFs in which every input pin has an antenna gate area, the kit's own 0.20085 um2
# where a pin lacks one, so that the antenna check and repair see every net into a macro
export MACRO_LEF_DIR := $(abspath $(BUILD)/lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
MACRO_GATE_AREA := 0.20085

$(MACRO_LEF_DIR)/%.lef: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef scripts/macro_lef.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/macro_lef.py $< --gate-area $(MACRO_GATE_AREA) -o $@ | tee $@.txt

RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
# A speed grade (GRADE=140) is the same RTL, outline and pins at a faster pixel clock, built in a
# folder of its own and signed off under its own name.
GRADE ?=
SIGNOFF_NAME := $(DESIGN)$(if $(GRADE),_$(GRADE))
export FUNC_SDC := constraints/$(SIGNOFF_NAME).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
ifneq ($(GRADE),)
export SRAM_CLOCK_ADVANCE := 1
endif
GRADE_PERIOD_140 := 7.142857
GRADE_BUILD := $(BUILD)/grade140
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=140 BUILD=$(GRADE_BUILD)

.PHONY: grade grade-design
grade:
	$(GRADE_MAKE) final $(GRADE_BUILD)/flow/routed_func.txt $(GRADE_BUILD)/src/design.json

grade-design:
	$(GRADE_MAKE) $(GRADE_BUILD)/src/design.json

# the grade's design description for sign-off: the base's, with the grade's period in the bench and
# the constraints
$(BUILD)/src/design.json: design.json scripts/grade_design.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/grade_design.py $< --period $(GRADE_PERIOD_$(GRADE)) --sdc $(FUNC_SDC) -o $@
.SECONDEXPANSION:
FLOORPLAN_SCRIPTS := flow/config.mk flow/parasitics.tcl flow/extraction.tcl flow/regions.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
	flow/scan_replace.tcl flow/fastroute.tcl flow/tracks.tcl
PLACE_SCRIPTS := flow/capture_flops.tcl flow/lane_regions.tcl flow/after_global_place.tcl flow/release_capture_flops.tcl flow/scan_stitch.tcl flow/spares.tcl \
	flow/lane_fanout.tcl flow/place_repair.tcl
CTS_SCRIPTS := flow/clock.mk flow/cts_repair.tcl flow/clock_order.tcl flow/port_buffers.tcl \
	$(if $(GRADE),flow/clock_schedule.tcl flow/sram_advance.tcl)
ROUTE_SCRIPTS := flow/route.mk flow/route_layers.tcl flow/route_check.tcl flow/eco.tcl flow/spare_reach.tcl flow/extraction.tcl tools/layout_hooks.tcl \
	$(RCX_MAX_RULES) $(RCX_MIN_RULES)
FINAL_DIR := $(FLOW_DIR)/final

# port budgets in the SDC count from the clock arrival that the sign-off helper measures
export SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

include tools/tools.mk
include tests/netlist/netlist.mk
include eco/eco.mk
include flow/fill.mk
include flow/respin/respin.mk
include scripts/handoff.mk

.PHONY: all flow synth floorplan place reports early check-floorplan check-floorplan-selftest clean \
	cts route final signoff ci-flow ci-flow-selftest equivalence signoff-bench signoff-slack ci check-targets check-targets-selftest ci-prepare
all: final respin

flow: place reports check-floorplan

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	$(call count_cells,$@,$(SYNTH_DIR)/cell_counts.txt)
	$(PYTHON_EXE) scripts/unit_counts.py $@ > $(SYNTH_DIR)/unit_counts.txt

floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.def: $(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(MACRO_LEFS)
	rm -rf $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/$(DESIGN).func.sdc $(RESULTS)/
	$(ORFS) floorplan
	$(call layout_script,flow/write_def.tcl,$(RESULTS)/2_floorplan.odb,$(FLOW_DIR)/floorplan_def.log)
	mv $(RESULTS)/2_floorplan.def $@

place: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/floorplan.def $(PLACE_SCRIPTS)
	rm -f $(RESULTS)/3_*
	$(ORFS) place
	$(call layout_script,flow/write_def.tcl,$(RESULTS)/3_place.odb,$(FLOW_DIR)/placed_def.log)
	mv $(RESULTS)/3_place.def $@

reports: $(FLOW_DIR)/placed.txt $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.txt: $(FLOW_DIR)/placed.def
	$(call layout_script,flow/report_placed.tcl,$(RESULTS)/3_place.odb,$(FLOW_DIR)/report_placed.log)
	mv $(RESULTS)/3_place.txt $@

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(FLOW_DIR)/image.log 2>&1

# clock tree, with timing repaired behind it
cts: $(FLOW_DIR)/cts.txt

$(RESULTS)/4_cts.odb: $(FLOW_DIR)/placed.def $(CTS_SCRIPTS) $(FUNC_SDC)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

$(FLOW_DIR)/cts.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl
	MODE=func SDC=$(FUNC_SDC) PARASITICS=placement \
	$(call layout_script,flow/report_timing.tcl,$<,$(FLOW_DIR)/report_cts.log)
	cp $(RESULTS)/4_cts_func.txt $@

# global and detailed routing, the routed repair and the fill cells
route: $(FLOW_DIR)/routed_func.txt $(FLOW_DIR)/routed_shift.txt

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/congestion*.rpt
	$(ORFS) route

$(FLOW_DIR)/routed_%.txt: $(RESULTS)/5_route.odb flow/report_timing.tcl flow/extraction.tcl $$(call mode_sdc,$$*) \
	$(RCX_MAX_RULES) $(RCX_MIN_RULES)
	MODE=$* SDC=$(call mode_sdc,$*) PARASITICS=extracted \
	$(call layout_script,flow/report_timing.tcl,$<,$(FLOW_DIR)/report_routed_$*.log)
	cp $(RESULTS)/5_route_$*.txt $@

# timing of the filled database, whose fill shapes the flow's extraction reads, against the routed
# database without them: setup at the slow corner, hold at the fast one
.PHONY: fill-timing
fill-timing: $(FLOW_DIR)/fill_timing.txt

$(FLOW_DIR)/filled_%.txt: $(FINAL_DIR)/$(DESIGN).def flow/report_timing.tcl flow/extraction.tcl $$(call mode_sdc,$$*) \
	$(RCX_MAX_RULES) $(RCX_MIN_RULES)
	MODE=$* SDC=$(call mode_sdc,$*) PARASITICS=extracted \
	$(call layout_script,flow/report_timing.tcl,$(RESULTS)/6_final.odb,$(FLOW_DIR)/report_filled_$*.log)
	cp $(RESULTS)/6_final_$*.txt $@

# A negative slack with fill, or a figure that can't be read, fails. A failed table is left in
# fill_timing.txt.new and the old table is removed, so that make runs the check again.
$(FLOW_DIR)/fill_timing.txt: $(FLOW_DIR)/routed_func.txt $(FLOW_DIR)/routed_shift.txt $(FLOW_DIR)/filled_func.txt \
	$(FLOW_DIR)/filled_shift.txt scripts/check_fill_timing.py
	rm -f $@
	$(PYTHON_EXE) scripts/check_fill_timing.py --func $(FLOW_DIR)/routed_func.txt $(FLOW_DIR)/filled_func.txt \
		--shift $(FLOW_DIR)/routed_shift.txt $(FLOW_DIR)/filled_shift.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the same on the respin: its changed database before fill, and its final one
.PHONY: respin-fill-timing
respin-fill-timing: $(RESPIN_DIR)/fill_timing.txt

# flow/report_timing.tcl writes unfilled_MODE.txt beside the copy of the database
$(RESPIN_DIR)/unfilled_%.txt: $(RESPIN_FINAL)/$(DESIGN).def flow/report_timing.tcl flow/extraction.tcl $$(call mode_sdc,$$*)
	cp $(RESPIN_ECO_ODB) $(RESPIN_DIR)/unfilled.odb
	MODE=$* SDC=$(call mode_sdc,$*) PARASITICS=extracted \
	$(call layout_script,flow/report_timing.tcl,$(RESPIN_DIR)/unfilled.odb,$(RESPIN_DIR)/report_unfilled_$*.log)

$(RESPIN_DIR)/filled_%.txt: $(RESPIN_FINAL)/$(DESIGN).def flow/report_timing.tcl flow/extraction.tcl $$(call mode_sdc,$$*)
	MODE=$* SDC=$(call mode_sdc,$*) PARASITICS=extracted \
	$(call layout_script,flow/report_timing.tcl,$(RESPIN_RESULTS)/6_final.odb,$(RESPIN_DIR)/report_filled_$*.log)
	cp $(RESPIN_RESULTS)/6_final_$*.txt $@

$(RESPIN_DIR)/fill_timing.txt: $(RESPIN_DIR)/unfilled_func.txt $(RESPIN_DIR)/unfilled_shift.txt \
	$(RESPIN_DIR)/filled_func.txt $(RESPIN_DIR)/filled_shift.txt scripts/check_fill_timing.py
	rm -f $@
	$(PYTHON_EXE) scripts/check_fill_timing.py --func $(RESPIN_DIR)/unfilled_func.txt $(RESPIN_DIR)/filled_func.txt \
		--shift $(RESPIN_DIR)/unfilled_shift.txt $(RESPIN_DIR)/filled_shift.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# must fail: the base's figures with fill with a negative setup slack in functional mode, a negative
# hold slack in shift mode, no hold line, a slack with its unit, a failed extraction and a missing
# file; the base's real figures must pass
FILL_TIMING_SELFTEST := $(BUILD)/selftest/fill_timing

# $(1) case, whose file in the selftest folder stands for the figures with fill of mode $(2), $(3) a line
# that the check must print
define fill_timing_must_fail
	if $(PYTHON_EXE) scripts/check_fill_timing.py $(foreach mode,func shift,--$(mode) $(FLOW_DIR)/routed_$(mode).txt \
		$(if $(filter $(2),$(mode)),$(FILL_TIMING_SELFTEST)/$(1).txt,$(FLOW_DIR)/filled_$(mode).txt)) \
		> $(FILL_TIMING_SELFTEST)/$(1).log; then echo "the fill timing check passed the case $(1)"; exit 1; fi
	grep -q "$(3)" $(FILL_TIMING_SELFTEST)/$(1).log
endef

.PHONY: fill-timing-selftest
fill-timing-selftest: $(FLOW_DIR)/routed_func.txt $(FLOW_DIR)/routed_shift.txt $(FLOW_DIR)/filled_func.txt \
	$(FLOW_DIR)/filled_shift.txt scripts/check_fill_timing.py
	rm -rf $(FILL_TIMING_SELFTEST)
	mkdir -p $(FILL_TIMING_SELFTEST)
	sed 's/^setup_wns_ns .*/setup_wns_ns -0.010/' $(FLOW_DIR)/filled_func.txt > $(FILL_TIMING_SELFTEST)/negative_setup.txt
	$(call fill_timing_must_fail,negative_setup,func,^FAIL func setup.*: -0.010 ns with fill$$)
	sed 's/^hold_wns_ns .*/hold_wns_ns -0.002/' $(FLOW_DIR)/filled_shift.txt > $(FILL_TIMING_SELFTEST)/negative_hold.txt
	$(call fill_timing_must_fail,negative_hold,shift,^FAIL shift hold.*: -0.002 ns with fill$$)
	grep -v '^hold_wns_ns ' $(FLOW_DIR)/filled_func.txt > $(FILL_TIMING_SELFTEST)/no_hold.txt
	$(call fill_timing_must_fail,no_hold,func,^FAIL .*no_hold.txt: no hold_wns_ns$$)
	sed 's/^setup_wns_ns .*/& ns/' $(FLOW_DIR)/filled_shift.txt > $(FILL_TIMING_SELFTEST)/unit.txt
	$(call fill_timing_must_fail,unit,shift,^FAIL .*unit.txt:[0-9]*: unparsed line: setup_wns_ns)
	sed 's/^extraction_faults .*/extraction_faults 1/' $(FLOW_DIR)/filled_func.txt > $(FILL_TIMING_SELFTEST)/extraction.txt
	$(call fill_timing_must_fail,extraction,func,^FAIL .*extraction.txt: extraction_faults 1)
	$(call fill_timing_must_fail,missing,shift,^FAIL .*missing.txt: .*No such file)
	$(PYTHON_EXE) scripts/check_fill_timing.py --func $(FLOW_DIR)/routed_func.txt $(FLOW_DIR)/filled_func.txt \
		--shift $(FLOW_DIR)/routed_shift.txt $(FLOW_DIR)/filled_shift.txt > $(FILL_TIMING_SELFTEST)/real.log || \
		{ cat $(FILL_TIMING_SELFTEST)/real.log; echo "the fill timing check failed the real figures"; exit 1; }
	@echo "fill-timing-selftest: negative slacks with fill, a missing or unread figure, a failed extraction and a"
	@echo "missing file fail the check, and the real figures pass"

# GDS and DEF for sign-off
final: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).def $(FLOW_DIR)/routed.png

# the flow's last stage, then the fill (flow/fill.mk) and the last stage again with the metal fill
$(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).def &: $(RESULTS)/5_route.odb flow/final.mk $(FILL_SCRIPTS)
	rm -f $(RESULTS)/6_*
	$(ORFS) finish
	$(call fill_revision,$(RESULTS),$(FLOW_DIR)/fill,$(RESULTS)/5_route.odb,$(ORFS) do-6_final.sdc do-6_report do-gds,$(FINAL_DIR))

# one region with its fill: the bottom left corner of lane 0's histogram macro, its keep-out and the
# top of channel 01 below it
FILL_IMAGE_BOX := 1940 1330 2100 1470

.PHONY: fill-image
fill-image: $(FLOW_DIR)/fill_region.png

$(FLOW_DIR)/fill_region.png: $(FINAL_DIR)/$(DESIGN).gds scripts/fill_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/fill_image.py $< $@ --box $(FILL_IMAGE_BOX) --width 800

$(FLOW_DIR)/routed.png: $(FINAL_DIR)/$(DESIGN).def
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl > $(FLOW_DIR)/routed_image.log 2>&1

# The sign-off command on the base, the respin and the 140 MHz grade, then the project's own checks of
# what it does not measure: on the base, on the respin (scan flush, reset simulation, equivalence and
# the layer XOR against the base), on the grade (targets, scan flush, reset simulation), the timing
# with fill of all three, the grade's pins against the base's, and the macros' access power with their
# enables as the wrappers tie them (make macro-access). The kit's density rules of all
# three run beside the sign-off (make density), and their verdicts are printed at the end. A verdict
# other than SIGNOFF PASS fails the target, since SIGNOFF OPEN exits with 0.
OWN_CHECKS := scan-flush scan-flush-selftest reset-x reset-x-selftest check-targets check-targets-selftest \
	fill-timing fill-timing-selftest compare-pins compare-pins-selftest macro-access macro-access-selftest
RESPIN_CHECKS := respin-scan-flush respin-reset-x respin-equivalence xor xor-selftest respin-fill-timing
GRADE_CHECKS := check-targets scan-flush reset-x fill-timing

# $(1) configuration, $(2) build folder of the design
define signoff_pass
	signoff run signoff/$(1).toml -D build=$(2) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1; \
	tail -n 1 $(BUILD)/signoff/$(1).log; tail -n 1 $(BUILD)/signoff/$(1).log | grep -q "^SIGNOFF PASS "
endef

signoff: final respin respin-synth $(FLOW_DIR)/routed_func.txt grade
	mkdir -p $(DENSITY_DIR) $(BUILD)/signoff
	status=0; \
	{ $(MAKE) --no-print-directory -k density; $(GRADE_MAKE) density-base; } > $(DENSITY_DIR)/make.log 2>&1 & density=$$!; \
	$(call signoff_pass,$(DESIGN),$(BUILD)) || status=1; \
	$(call signoff_pass,$(DESIGN)_respin,$(BUILD)) || status=1; \
	$(call signoff_pass,$(DESIGN)_140,$(GRADE_BUILD)) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(RESPIN_CHECKS) || status=1; \
	$(GRADE_MAKE) -k $(GRADE_CHECKS) || status=1; \
	wait $$density || { status=1; echo "make density failed"; }; \
	cat $(DENSITY_DIR)/make.log; \
	for name in $(DESIGN) $(DESIGN)_respin $(DESIGN)_140; do tail -n 1 $(BUILD)/signoff/$$name.log; done; \
	exit $$status

# the release bars on the base and on the grade: every check, and nothing open in tb/pending
.PHONY: release grade-release
release: final
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --release --out $(BUILD)/signoff/release

grade-release: grade
	signoff run signoff/$(DESIGN)_140.toml -D build=$(GRADE_BUILD) --release --out $(BUILD)/signoff/grade-release

# The gate for CI: the routed design at full size, held to the router's markers, the
# constraints, the macros, the supplies and the wiring. Slack is judged by signoff-slack.
CHECK_ROUTED = $(PYTHON_EXE) scripts/check_routed.py

ci-flow: route
	$(CHECK_ROUTED) $(FLOW_DIR)/routed_func.txt $(FLOW_DIR)/routed_shift.txt

# one net without its wires must fail the gate
ci-flow-selftest: $(RESULTS)/5_route.odb $(RCX_MAX_RULES) $(RCX_MIN_RULES)
	mkdir -p $(BUILD)/selftest
	OUT=$(BUILD)/selftest/unrouted.odb $(call layout_script,tests/cases/unrouted_net.tcl,$<,$(BUILD)/selftest/unrouted.log)
	MODE=func SDC=$(FUNC_SDC) PARASITICS=extracted \
	$(call layout_script,flow/report_timing.tcl,$(BUILD)/selftest/unrouted.odb,$(BUILD)/selftest/report_unrouted.log)
	if $(CHECK_ROUTED) $(BUILD)/selftest/unrouted_func.txt > $(BUILD)/selftest/check_routed.log 2>&1; then \
		echo "ci-flow passed an unrouted net"; exit 1; fi
	grep -q "unrouted_nets" $(BUILD)/selftest/check_routed.log

# equivalence of the routed netlist with the RTL, in functional mode: scan_en is held at 0 and
# the scan outputs, which the RTL ties low, are compared in neither design
EQ_DIR := $(BUILD)/equivalence

equivalence: $(FINAL_DIR)/$(DESIGN).def
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(PYTHON_EXE) scripts/remove_ports.py --port scan_out $(RESULTS)/6_final.v > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/st
	$(call equivalence,$(EQ_DIR))

early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff-early

CHECK_FLOORPLAN = $(PYTHON_EXE) scripts/check_floorplan.py --netlist $(NETLIST) --config flow/config.mk flow/route.mk \
	--routing flow/fastroute.tcl

check-floorplan: $(FLOW_DIR)/placed.def
	$(CHECK_FLOORPLAN) --def $<

# one line buffer flipped between R0 and MX, and a die 5 nm off the frozen outline, must fail the check
check-floorplan-selftest: $(FLOW_DIR)/placed.def
	mkdir -p $(BUILD)/selftest
	awk '/u_b_line2[.]/ && /RM_IHPSG13_1P_512x64/ && / (N|FS) ;/ && !done { if (!sub(/ FS ;/, " N ;")) sub(/ N ;/, " FS ;"); done = 1 } { print }' \
		$< > $(BUILD)/selftest/flipped.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/selftest/flipped.def > $(BUILD)/selftest/check.log 2>&1; then \
		echo "check-floorplan passed a flipped macro"; exit 1; fi
	grep -q "u_b_line2.*orientation" $(BUILD)/selftest/check.log
	sed 's/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;/DIEAREA ( 0 0 ) ( 2683260 1684540 ) ;/' $< > $(BUILD)/selftest/die.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/selftest/die.def > $(BUILD)/selftest/die.log 2>&1; then \
		echo "check-floorplan passed a die off the frozen outline"; exit 1; fi
	grep -q "FAIL die 2683.26 x 1684.54 um.*not the frozen outline" $(BUILD)/selftest/die.log

# slack and electrical limits of the routed design, by the sign-off command at every corner and
# mode; what fails must be listed in tb/pending, the list of open items
signoff-slack: $(FINAL_DIR)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only slack,electrical --out $(BUILD)/ci/signoff-slack

# the front-end checks of the sign-off command: lock, design, bench, coverage and mutants
signoff-bench: $(MACRO_LEFS)
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-bench

# continuous integration: every step above that a clean checkout can run, each reported
ci:
	bash scripts/ci.sh

# the inputs that steps of several lanes of CI read: the macro LEFs and the respin's sources
ci-prepare: $(MACRO_LEFS) respin-src

# the routed design held to the same targets, with spare cells, wiring layers and clock trees
check-targets: $(FINAL_DIR)/$(DESIGN).def $(FLOW_DIR)/routed_func.txt
	$(CHECK_FLOORPLAN) --def $< --timing $(FLOW_DIR)/routed_func.txt

# a skew over its bound, a design without spares and a wire on TopMetal1 must each fail
check-targets-selftest: $(FINAL_DIR)/$(DESIGN).def $(FLOW_DIR)/routed_func.txt
	mkdir -p $(BUILD)/selftest
	sed 's/^skew_pix_clk_slow_ns .*/skew_pix_clk_slow_ns 0.900/' $(FLOW_DIR)/routed_func.txt > $(BUILD)/selftest/skewed.txt
	if $(CHECK_FLOORPLAN) --def $< --timing $(BUILD)/selftest/skewed.txt > $(BUILD)/selftest/skewed.log 2>&1; then \
		echo "check-targets passed a skew of 0.9 ns"; exit 1; fi
	grep -q "FAIL pix_clk slow: skew" $(BUILD)/selftest/skewed.log
	{ grep -v "^sram_" $(FLOW_DIR)/routed_func.txt; echo "sram_lead_ns 0.100-1.300"; echo "sram_port_spread_ns 0.100"; } \
		> $(BUILD)/selftest/sram_lead.txt
	if $(CHECK_FLOORPLAN) --def $< --timing $(BUILD)/selftest/sram_lead.txt > $(BUILD)/selftest/sram_lead.log 2>&1; then \
		echo "check-targets passed an SRAM clock 1.3 ns ahead"; exit 1; fi
	grep -q "FAIL SRAM clock lead" $(BUILD)/selftest/sram_lead.log
	grep -q "FAIL two-port read clock ahead" $(BUILD)/selftest/sram_lead.log
	sed 's/^\( *\)- spare_/\1- extra_/' $< > $(BUILD)/selftest/no_spares.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/selftest/no_spares.def > $(BUILD)/selftest/no_spares.log 2>&1; then \
		echo "check-targets passed a design without spare cells"; exit 1; fi
	grep -q "FAIL no spare cell groups" $(BUILD)/selftest/no_spares.log
	awk '/^NETS / { nets = 1 } nets && / NEW Metal5 / && !done { sub(/ NEW Metal5 /, " NEW TopMetal1 "); done = 1 } { print }' \
		$< > $(BUILD)/selftest/top_metal.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/selftest/top_metal.def > $(BUILD)/selftest/top_metal.log 2>&1; then \
		echo "check-targets passed a wire on TopMetal1"; exit 1; fi
	grep -q "FAIL signal wiring outside Metal1-Metal5" $(BUILD)/selftest/top_metal.log

clean:
	rm -rf $(BUILD)/*

# an input pin without a gate area must get one, and one without a port layer must stop the copy
.PHONY: macro-lef-selftest
macro-lef-selftest: $(firstword $(MACRO_LEFS))
	mkdir -p $(BUILD)/selftest
	awk '/ANTENNAGATEAREA/ && !done { done = 1; next } { print }' $< > $(BUILD)/selftest/no_gate_area.lef
	$(PYTHON_EXE) scripts/macro_lef.py $(BUILD)/selftest/no_gate_area.lef --gate-area $(MACRO_GATE_AREA) \
		-o $(BUILD)/selftest/given.lef | grep -q ", 1 given $(MACRO_GATE_AREA) um2"
	test "$$(grep -c ANTENNAGATEAREA $(BUILD)/selftest/given.lef)" = "$$(grep -c ANTENNAGATEAREA $<)"
	awk '/ANTENNAGATEAREA/ && !gate { gate = 1; next } gate && /^ *LAYER/ && !layer { layer = 1; next } { print }' \
		$< > $(BUILD)/selftest/no_layer.lef
	if $(PYTHON_EXE) scripts/macro_lef.py $(BUILD)/selftest/no_layer.lef --gate-area $(MACRO_GATE_AREA) \
		-o $(BUILD)/selftest/no_layer_out.lef; then echo "a pin without a port layer was copied"; exit 1; fi

# The kit's antenna deck counts a driver that only a higher metal joins as protection, so it passes
# most long nets into a macro. This stricter copy, written into the build from the kit's deck, counts
# no such driver. It runs outside CI (about 20 minutes).
ANTENNA_DIR := $(BUILD)/antenna
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(ANTENNA_DIR)/strict.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	! cmp -s $< $@

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(ANTENNA_DIR)/strict.drc $(FINAL_DIR)/$(DESIGN).gds
	klayout -b -r $< -rd input=$(abspath $(FINAL_DIR))/$(DESIGN).gds -rd topcell=$(DESIGN) \
		-rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb > $(ANTENNA_DIR)/strict.log 2>&1
	status=0; $(PYTHON_EXE) scripts/count_markers.py $(ANTENNA_DIR)/strict.lyrdb > $(ANTENNA_DIR)/strict.txt || status=1; \
	cat $(ANTENNA_DIR)/strict.txt; exit $$status

# The kit's density rules on each revision's GDS, outside CI (about 15 minutes each; make -j2 runs
# both at once). The sign-off configuration leaves them out, since TopMetal2 is the chip's layer and
# carries nothing here. scripts/check_density.py holds each run to every density rule of the kit on
# the layers that the block owns, and lists TopMetal2's rules as open (tb/pending).
DENSITY_DIR := $(BUILD)/density
DENSITY_THREADS ?= 4
DENSITY_OPEN := TM2.c
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
CHECK_DENSITY = $(PYTHON_EXE) scripts/check_density.py

# $(1) GDS, $(2) work folder: the kit's run, whose own exit status is not read; the check judges its
# log and report
define density_run
	rm -rf $(2) && mkdir -p $(2)
	-$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(1)) --topcell=$(DESIGN) --density_only \
		--density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(2)) > $(2)/density.log 2>&1
	ls $(2)/*_density.lyrdb | wc -l | grep -qx 1 || { echo "no single density report in $(2)"; exit 1; }
	ln -sf $$(basename $$(ls $(2)/*_density.lyrdb)) $(2)/density.lyrdb
endef

.PHONY: density density-base density-respin density-selftest
density: density-base density-respin

$(DENSITY_DIR)/base/density.lyrdb: $(FINAL_DIR)/$(DESIGN).gds
	$(call density_run,$<,$(DENSITY_DIR)/base)

$(DENSITY_DIR)/respin/density.lyrdb: $(RESPIN_FINAL)/$(DESIGN).gds
	$(call density_run,$<,$(DENSITY_DIR)/respin)

# $(1) revision
define density_check
	status=0; $(CHECK_DENSITY) $(DENSITY_DIR)/$(1)/density.log $(DENSITY_DIR)/$(1)/density.lyrdb --open $(DENSITY_OPEN) \
		--figures $(DENSITY_DIR)/$(1)/figures.txt > $(DENSITY_DIR)/$(1)/density.txt || status=1; \
	cat $(DENSITY_DIR)/$(1)/density.txt; exit $$status
endef

density-base: $(DENSITY_DIR)/base/density.lyrdb scripts/check_density.py
	$(call density_check,base)

density-respin: $(DENSITY_DIR)/respin/density.lyrdb scripts/check_density.py
	$(call density_check,respin)

# must fail: the base's GDS before fill, the base's log without one rule, and with no filler shapes
# read on Metal2
density-selftest: $(DENSITY_DIR)/base/density.lyrdb $(FINAL_DIR)/$(DESIGN).gds scripts/check_density.py
	$(call density_run,$(FLOW_DIR)/fill/unfilled.gds,$(DENSITY_DIR)/unfilled)
	if $(CHECK_DENSITY) $(DENSITY_DIR)/unfilled/density.log $(DENSITY_DIR)/unfilled/density.lyrdb \
		--open $(DENSITY_OPEN) > $(DENSITY_DIR)/unfilled/density.txt; then \
		echo "the density check passed the unfilled GDS"; exit 1; fi
	grep -q "^FAIL .* markers of M2.j" $(DENSITY_DIR)/unfilled/density.txt
	grep -v "Executing rule M3Fil.h$$" $(DENSITY_DIR)/base/density.log > $(DENSITY_DIR)/no_rule.log
	if $(CHECK_DENSITY) $(DENSITY_DIR)/no_rule.log $(DENSITY_DIR)/base/density.lyrdb --open $(DENSITY_OPEN) \
		> $(DENSITY_DIR)/no_rule.txt; then echo "the density check passed a run without M3Fil.h"; exit 1; fi
	grep -q "^FAIL rule M3Fil.h did not run" $(DENSITY_DIR)/no_rule.txt
	sed "s/metal2_filler has [0-9]* polygons/metal2_filler has 0 polygons/" $(DENSITY_DIR)/base/density.log \
		> $(DENSITY_DIR)/no_layer.log
	if $(CHECK_DENSITY) $(DENSITY_DIR)/no_layer.log $(DENSITY_DIR)/base/density.lyrdb --open $(DENSITY_OPEN) \
		> $(DENSITY_DIR)/no_layer.txt; then echo "the density check passed a run without Metal2 fill"; exit 1; fi
	grep -q "^FAIL no shapes on metal2_filler" $(DENSITY_DIR)/no_layer.txt
	@echo "density-selftest: the unfilled GDS, a missing rule and an unread layer fail the check"

# one marker put into the report must fail the count
antenna-strict-selftest: $(ANTENNA_DIR)/strict.lyrdb
	sed "0,/<items>/s//<items><item><category>'Ant.b_Metal3'<\/category><cell>$(DESIGN)<\/cell><\/item>/" $< > $(ANTENNA_DIR)/marked.lyrdb
	if $(PYTHON_EXE) scripts/count_markers.py $(ANTENNA_DIR)/marked.lyrdb > $(ANTENNA_DIR)/marked.txt; then \
		echo "the marker count passed a report with a marker"; exit 1; fi
	grep -q "^Ant.b_Metal3 *1" $(ANTENNA_DIR)/marked.txt

include tests/review.mk
include tests/mutants.mk
include tests/bench_extra.mk
include tests/formal/formal.mk
include tests/pins.mk
include tests/power/power.mk
