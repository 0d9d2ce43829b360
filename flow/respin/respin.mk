# Metal-only respin: a script on the routed base database, then the flow's last stage (report,
# netlist, DEF and GDS) as a variant of its own
RESPIN_DIR := $(BUILD)/respin
RESPIN_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/respin
RESPIN_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/respin
RESPIN_FINAL := $(RESPIN_DIR)/flow/final
RESPIN_SCRIPTS := flow/respin/eco.tcl flow/fastroute.tcl flow/route_layers.tcl

.PHONY: respin respin-report
respin: $(RESPIN_FINAL)/$(DESIGN).gds $(RESPIN_DIR)/room.txt

# the change on the base's routed database, whose metal fill it first removes
RESPIN_ECO_ODB := $(RESPIN_DIR)/eco.odb

$(RESPIN_ECO_ODB): $(FINAL_DIR)/$(DESIGN).def $(RESPIN_SCRIPTS)
	rm -rf $(RESPIN_RESULTS) $(RESPIN_REPORTS)
	mkdir -p $(RESPIN_RESULTS) $(RESPIN_REPORTS) $(RESPIN_DIR)
	ECO_REPORT=$(RESPIN_DIR)/eco.txt ECO_DRC=$(abspath $(RESPIN_DIR))/eco_drc.rpt ECO_ODB=$@ \
	SCAN_CHAINS_IN=$(REPORTS)/scan_chains.txt SCAN_CHAINS_OUT=$(RESPIN_REPORTS)/scan_chains.txt SYNTH_NETLIST=$(NETLIST) \
	$(call layout_script,flow/respin/eco.tcl,$(RESULTS)/6_final.odb,$(RESPIN_DIR)/eco.log) || \
		{ tail -n 20 $(RESPIN_DIR)/eco.log; exit 1; }

# the flow's last stage on the changed database, then the fill made again on it as on the base
# (flow/fill.mk), and the last stage again with the metal fill
$(RESPIN_FINAL)/$(DESIGN).gds $(RESPIN_FINAL)/$(DESIGN).def &: $(RESPIN_ECO_ODB) flow/final.mk $(FILL_SCRIPTS)
	mkdir -p $(RESPIN_RESULTS) $(RESPIN_REPORTS)
	rm -f $(RESPIN_RESULTS)/6_*
	cp $(RESPIN_ECO_ODB) $(RESPIN_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(RESPIN_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(RESPIN_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=respin do-6_final.sdc do-6_report do-gds
	$(call fill_revision,$(RESPIN_RESULTS),$(RESPIN_DIR)/fill,$(RESPIN_ECO_ODB),$(ORFS) FLOW_VARIANT=respin do-6_final.sdc do-6_report do-gds,$(RESPIN_FINAL))

# timing of the paths that the respin changes, on both revisions
respin-report: $(RESPIN_DIR)/room.txt

$(RESPIN_DIR)/room_%.txt: flow/respin/report.tcl flow/extraction.tcl $(RCX_MAX_RULES) $(RCX_MIN_RULES) $(FUNC_SDC)
	mkdir -p $(RESPIN_DIR)
	MODE=func SDC=$(FUNC_SDC) REPORT_STEM=$(abspath $(RESPIN_DIR))/room_$* \
	$(call layout_script,flow/respin/report.tcl,$(if $(filter base,$*),$(RESULTS)/6_final.odb,$(if $(filter eco,$*),$(RESPIN_ECO_ODB),$(RESPIN_RESULTS)/6_final.odb)),$(RESPIN_DIR)/room_$*.log)

$(RESPIN_DIR)/room_base.txt: $(FINAL_DIR)/$(DESIGN).def
$(RESPIN_DIR)/room_eco.txt: $(RESPIN_ECO_ODB)
$(RESPIN_DIR)/room_respin.txt: $(RESPIN_FINAL)/$(DESIGN).def

$(RESPIN_DIR)/room.txt: $(RESPIN_DIR)/room_base.txt $(RESPIN_DIR)/room_respin.txt
	cat $^ > $@

# equivalence of the respin's routed netlist with the patched RTL, as for the base
RESPIN_EQ_DIR := $(RESPIN_DIR)/equivalence
.PHONY: respin-equivalence
respin-equivalence: RTL_FILES = $(RESPIN_RTL_FILES)
respin-equivalence: $(RESPIN_FINAL)/$(DESIGN).def $(RESPIN_DIR)/synth/$(DESIGN).v
	rm -rf $(RESPIN_EQ_DIR)
	mkdir -p $(RESPIN_EQ_DIR)/in
	$(PYTHON_EXE) scripts/remove_ports.py --port scan_out $(RESPIN_RESULTS)/6_final.v > $(RESPIN_EQ_DIR)/in/net.v
	cp -r $(RESPIN_DIR)/synth/stages $(RESPIN_EQ_DIR)/in/st
	$(call equivalence,$(RESPIN_EQ_DIR))

# the project's own checks on the respin: scan flush through all 16 chains with the spliced flop,
# the reset simulation, and the layer XOR against the base
.PHONY: respin-scan-flush respin-reset-x
respin-scan-flush: $(RESPIN_FINAL)/$(DESIGN).def
	$(MAKE) --no-print-directory scan-flush SIM_NETLIST=$(RESPIN_RESULTS)/6_final.v \
		SCAN_CHAINS=$(RESPIN_REPORTS)/scan_chains.txt NETLIST_SIM_DIR=$(BUILD)/verif-respin

respin-reset-x: $(RESPIN_FINAL)/$(DESIGN).def
	$(MAKE) --no-print-directory reset-x SIM_NETLIST=$(RESPIN_RESULTS)/6_final.v NETLIST_SIM_DIR=$(BUILD)/verif-respin

# The change on the 140 MHz grade's routed database, outside the release: the room report of the
# changed paths on the grade before and after the change (the changed database before its last
# stage and fill, build/grade140/respin/room_grade.txt), and the equivalence of the changed netlist
# with the patched RTL, in the grade's build
.PHONY: grade-respin grade-respin-run
grade-respin:
	$(GRADE_MAKE) grade-respin-run

grade-respin-run: RTL_FILES = $(RESPIN_RTL_FILES)
grade-respin-run: $(RESPIN_DIR)/room_base.txt $(RESPIN_DIR)/room_eco.txt $(RESPIN_NETLIST)
	cat $(RESPIN_DIR)/room_base.txt $(RESPIN_DIR)/room_eco.txt > $(RESPIN_DIR)/room_grade.txt
	rm -rf $(RESPIN_DIR)/eco_equivalence
	mkdir -p $(RESPIN_DIR)/eco_equivalence/in
	OUT=$(abspath $(RESPIN_DIR))/eco_equivalence/eco.v \
	$(call layout_script,flow/respin/write_netlist.tcl,$(RESPIN_ECO_ODB),$(RESPIN_DIR)/eco_equivalence/netlist.log)
	$(PYTHON_EXE) scripts/remove_ports.py --port scan_out $(RESPIN_DIR)/eco_equivalence/eco.v > $(RESPIN_DIR)/eco_equivalence/in/net.v
	cp -r $(RESPIN_SYNTH_DIR)/stages $(RESPIN_DIR)/eco_equivalence/in/st
	$(call equivalence,$(RESPIN_DIR)/eco_equivalence)
	cat $(RESPIN_DIR)/room_grade.txt
