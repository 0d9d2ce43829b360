# A speed grade takes the base's slot in the chip, so its abstract must have exactly the base's
# outline and pins: names, directions, uses and every port shape, supplies included.
BASE_LEF ?= $(BUILD)/views/base/$(DESIGN).lef
GRADE_LEF ?= $(GRADE_BUILD)/views/base/$(DESIGN).lef
PINS_DIR := $(BUILD)/pins
COMPARE_PINS = $(PYTHON_EXE) scripts/compare_pins.py

.PHONY: compare-pins compare-pins-selftest signoff-grade-design

# the grade's abstract is brought up to date by the grade's own build, unless GRADE_LEF names
# another file
compare-pins: $(BASE_LEF) scripts/compare_pins.py
	$(if $(filter $(GRADE_BUILD)/%,$(GRADE_LEF)),$(GRADE_MAKE) $(GRADE_LEF))
	mkdir -p $(PINS_DIR)
	status=0; $(COMPARE_PINS) $(BASE_LEF) $(GRADE_LEF) --label grade > $(PINS_DIR)/compare.txt || status=1; \
	cat $(PINS_DIR)/compare.txt; exit $$status

# A pin moved by 0.005 um, a supply pin removed and a copy without pins must each fail, and the
# base against itself must pass. Only the base's abstract is needed, so CI runs it.
PINS_SELFTEST := $(BUILD)/selftest/pins

compare-pins-selftest: $(BASE_LEF) scripts/compare_pins.py
	mkdir -p $(PINS_SELFTEST)
	pin=$$(awk '$$1 == "PIN" { print $$2; exit }' $<); test -n "$$pin" || exit 1; \
	awk '$$1 == "PIN" { pin = 1 } pin && $$1 == "RECT" && !done { $$2 = sprintf("%.3f", $$2 + 0.005); \
		$$4 = sprintf("%.3f", $$4 + 0.005); done = 1 } { print }' $< > $(PINS_SELFTEST)/moved.lef; \
	if $(COMPARE_PINS) $< $(PINS_SELFTEST)/moved.lef > $(PINS_SELFTEST)/moved.txt 2>&1; then \
		echo "compare-pins passed a pin moved by 0.005 um"; exit 1; fi; \
	grep -qF "FAIL pin $$pin: " $(PINS_SELFTEST)/moved.txt
	awk '$$1 == "PIN" && $$2 == "VSS" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "VSS" { skip = 0 }' \
		$< > $(PINS_SELFTEST)/removed.lef
	if $(COMPARE_PINS) $< $(PINS_SELFTEST)/removed.lef > $(PINS_SELFTEST)/removed.txt 2>&1; then \
		echo "compare-pins passed a missing pin"; exit 1; fi
	grep -q "^FAIL pin VSS: only in the base" $(PINS_SELFTEST)/removed.txt
	awk '$$1 == "PIN" { skip = 1; name = $$2 } !skip { print } skip && $$1 == "END" && $$2 == name { skip = 0 }' \
		$< > $(PINS_SELFTEST)/no_pins.lef
	if $(COMPARE_PINS) $< $(PINS_SELFTEST)/no_pins.lef > $(PINS_SELFTEST)/no_pins.txt 2>&1; then \
		echo "compare-pins passed an abstract without pins"; exit 1; fi
	grep -q "has no PIN" $(PINS_SELFTEST)/no_pins.txt
	$(COMPARE_PINS) $< $< > $(PINS_SELFTEST)/same.txt 2>&1
	grep -q "^PINS PASS" $(PINS_SELFTEST)/same.txt
	cat $(PINS_SELFTEST)/moved.txt $(PINS_SELFTEST)/removed.txt $(PINS_SELFTEST)/no_pins.txt $(PINS_SELFTEST)/same.txt

# the sign-off command's front-end checks on the grade's configuration, which need no layout
signoff-grade-design: grade-design
	signoff run signoff/$(DESIGN)_140.toml -D build=$(GRADE_BUILD) --only lock,design --out $(BUILD)/ci/signoff-grade-design
