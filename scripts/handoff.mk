# layer XOR of the respin against the base revision
BASE_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
RESPIN_GDS ?= $(BUILD)/respin/flow/final/$(DESIGN).gds
XOR_DIR ?= $(BUILD)/respin
XOR_THREADS ?= 4
XOR = $(PYTHON_EXE) scripts/xor_front_end.py --threads $(XOR_THREADS)

.PHONY: xor xor-selftest views

xor: $(BASE_GDS) $(RESPIN_GDS)
	mkdir -p $(XOR_DIR)
	$(XOR) $(BASE_GDS) $(RESPIN_GDS) --report $(XOR_DIR)/xor.txt

# a cell moved by one site, a layer that the kit lacks and a cut file must each fail; the base
# against itself must pass
XOR_SELFTEST := $(BUILD)/selftest/xor

xor-selftest: $(BASE_GDS)
	mkdir -p $(XOR_SELFTEST)
	$(PYTHON_EXE) tests/cases/alter_gds.py $< $(XOR_SELFTEST)/shifted.gds --shift-cell 'sg13g2_nand2_1'
	if $(XOR) $< $(XOR_SELFTEST)/shifted.gds > $(XOR_SELFTEST)/shifted.txt 2>&1; then \
		echo "xor passed a cell moved by one site"; exit 1; fi
	grep -q "^FAIL Activ.drawing 1/0" $(XOR_SELFTEST)/shifted.txt
	$(PYTHON_EXE) tests/cases/alter_gds.py $< $(XOR_SELFTEST)/unknown_layer.gds --add-layer 235/0
	if $(XOR) $< $(XOR_SELFTEST)/unknown_layer.gds > $(XOR_SELFTEST)/unknown_layer.txt 2>&1; then \
		echo "xor passed a layer that the kit does not define"; exit 1; fi
	grep -q "^FAIL 235/0: layer not defined by the kit" $(XOR_SELFTEST)/unknown_layer.txt
	head -c 1000000 $< > $(XOR_SELFTEST)/cut.gds
	if $(XOR) $< $(XOR_SELFTEST)/cut.gds > $(XOR_SELFTEST)/cut.txt 2>&1; then \
		echo "xor passed a cut file"; exit 1; fi
	grep -q "^XOR FAIL: an input could not be read" $(XOR_SELFTEST)/cut.txt
	$(XOR) $< $< > $(XOR_SELFTEST)/same.txt 2>&1
	grep -q "^XOR PASS" $(XOR_SELFTEST)/same.txt

# hand-off views of a revision, from its final database
REVISION ?= base
VIEW_RESULTS ?= $(RESULTS)
VIEWS_DIR := $(BUILD)/views/$(REVISION)
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift

views: $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)

$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v: $(FINAL_DIR)/$(DESIGN).gds

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEW_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_RESULTS)/6_final.odb flow/write_abstract.tcl
	mkdir -p $(VIEW_WORK)
	LEF=$@ $(call layout_script,flow/write_abstract.tcl,$<,$(VIEW_WORK)/lef.log)

# The timing models are written without the input drivers. The model counts the clock port's
# driver into every arc, and the chip would then read the block's timing apart from flat timing.
# A grade's SDC sets its period and reads the base's, so the two are joined here.
$(VIEW_WORK)/model.func.sdc: $(FUNC_SDC) constraints/$(DESIGN).func.sdc
	mkdir -p $(VIEW_WORK)
	{ $(if $(GRADE),grep -v '^source ' $(FUNC_SDC);) cat constraints/$(DESIGN).func.sdc; } | \
		awk '/^[[:space:]]*set_driving_cell/ { dropped++; next } { print } END { exit !dropped }' > $@

# RC corners as sign-off prices them: nominal rules at the typical corner, capacitance x1.12 at
# the slow one and x0.88 at the fast one
RULES_slow_1p08V_125C := $(RCX_MAX_RULES)
RULES_typ_1p20V_25C := $(RCX_NOMINAL)
RULES_fast_1p32V_m40C := $(RCX_MIN_RULES)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_RESULTS)/6_final.odb $(VIEW_WORK)/model.func.sdc \
		$(RCX_MAX_RULES) $(RCX_MIN_RULES) flow/write_corner_views.tcl flow/extraction.tcl
	mkdir -p $(VIEW_WORK)
	CORNER=$* VIEWS=$(VIEWS_DIR) SDC=$(VIEW_WORK)/model.func.sdc RCX_RULES=$(RULES_$*) \
	$(call layout_script,flow/write_corner_views.tcl,$<,$(VIEW_WORK)/corner_$*.log)

$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEW_RESULTS)/6_final.odb $$(call mode_sdc,$$*) flow/write_mode_sdc.tcl
	mkdir -p $(VIEW_WORK)
	SDC=$(call mode_sdc,$*) OUT=$@ $(call layout_script,flow/write_mode_sdc.tcl,$<,$(VIEW_WORK)/sdc_$*.log)


# the views of both revisions, in build/views/base and build/views/respin, and of the 140 MHz grade,
# in build/grade140/views/base
.PHONY: handoff
handoff: $(FINAL_DIR)/$(DESIGN).gds $(RESPIN_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory views REVISION=base
	$(MAKE) --no-print-directory views REVISION=respin VIEW_RESULTS=$(RESPIN_RESULTS)
	$(GRADE_MAKE) views REVISION=base
