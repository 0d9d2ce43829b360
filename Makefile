DESIGN := fusion_engine
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/base
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
PYTHON_EXE ?= python3

RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN).func.sdc
FLOORPLAN_SCRIPTS := flow/config.mk flow/regions.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
	flow/scan_replace.tcl flow/fastroute.tcl
PLACE_SCRIPTS := flow/after_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl

# port budgets in the SDC count from the clock arrival that the sign-off helper measures
export SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

include tools/tools.mk

.PHONY: all flow synth floorplan place reports early check-floorplan check-floorplan-selftest clean
all: flow

flow: place reports check-floorplan

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	$(call count_cells,$@,$(SYNTH_DIR)/cell_counts.txt)
	$(PYTHON_EXE) scripts/unit_counts.py $@ > $(SYNTH_DIR)/unit_counts.txt

floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.def: $(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS)
	rm -rf $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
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

early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff-early

CHECK_FLOORPLAN = $(PYTHON_EXE) scripts/check_floorplan.py --netlist $(NETLIST) --config flow/config.mk \
	--routing flow/fastroute.tcl

check-floorplan: $(FLOW_DIR)/placed.def
	$(CHECK_FLOORPLAN) --def $<

# one line buffer flipped between R0 and MX must fail the check
check-floorplan-selftest: $(FLOW_DIR)/placed.def
	mkdir -p $(BUILD)/selftest
	awk '/u_b_line2[.]/ && /RM_IHPSG13_1P_512x64/ && / (N|FS) ;/ && !done { if (!sub(/ FS ;/, " N ;")) sub(/ N ;/, " FS ;"); done = 1 } { print }' \
		$< > $(BUILD)/selftest/flipped.def
	if $(CHECK_FLOORPLAN) --def $(BUILD)/selftest/flipped.def > $(BUILD)/selftest/check.log 2>&1; then \
		echo "check-floorplan passed a flipped macro"; exit 1; fi
	grep -q "u_b_line2.*orientation" $(BUILD)/selftest/check.log

clean:
	rm -rf $(BUILD)/*
