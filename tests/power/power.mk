# macro access power at the sign-off's power window, as the timer prices it from independent pin duties and as
# the wrappers tie the enables, for each design that make signoff has signed off
POWER_DIR ?= $(BUILD)/power
POWER_DESIGNS ?= $(DESIGN) $(DESIGN)_respin $(DESIGN)_140
POWER_LIBS = $(foreach macro,$(MACROS),--lib $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# $(1) sign-off folder, $(2) report
define macro_access
$(PYTHON_EXE) tests/power/macro_access.py --activity $(1)/activity/activity.tcl --instances $(1)/power/instances.tsv \
	$(POWER_LIBS) > $(2)
endef

.PHONY: macro-access macro-access-selftest

macro-access:
	mkdir -p $(POWER_DIR)
	status=0; \
	for name in $(POWER_DESIGNS); do \
		echo "$$name"; \
		$(call macro_access,$(BUILD)/signoff/$$name,$(POWER_DIR)/$$name.macro_access.txt) || status=1; \
		cat $(POWER_DIR)/$$name.macro_access.txt; \
	done; \
	exit $$status

# the calculation must fail on a pin without activity, a duty that breaks a wrapper's tie and a missing table
macro-access-selftest: macro-access
	mkdir -p $(POWER_DIR)/selftest
	grep -vF 'g_lane\[2\].u_lane.u_histogram.u_macro.B_WEN)' $(BUILD)/signoff/$(DESIGN)/activity/activity.tcl \
		> $(POWER_DIR)/selftest/no_pin.tcl
	if $(PYTHON_EXE) tests/power/macro_access.py --activity $(POWER_DIR)/selftest/no_pin.tcl \
		--instances $(BUILD)/signoff/$(DESIGN)/power/instances.tsv $(POWER_LIBS) > $(POWER_DIR)/selftest/no_pin.txt; then \
		echo "a pin without activity gave a figure"; exit 1; fi
	grep -q "FAIL no activity for pin g_lane\[2\].u_lane.u_histogram.u_macro.B_WEN" $(POWER_DIR)/selftest/no_pin.txt
	sed 's/^\(set "::so::activity(g_lane\\\[1\\\].u_lane.u_histogram.u_macro.A_REN)" {[^ ]*\) [^}]*}/\1 0.0}/' \
		$(BUILD)/signoff/$(DESIGN)/activity/activity.tcl > $(POWER_DIR)/selftest/untied.tcl
	if $(PYTHON_EXE) tests/power/macro_access.py --activity $(POWER_DIR)/selftest/untied.tcl \
		--instances $(BUILD)/signoff/$(DESIGN)/power/instances.tsv $(POWER_LIBS) > $(POWER_DIR)/selftest/untied.txt; then \
		echo "a broken tie gave a figure"; exit 1; fi
	grep -q "FAIL g_lane\[1\].u_lane.u_histogram.u_macro port A: .* break the read-port tie" $(POWER_DIR)/selftest/untied.txt
	if $(PYTHON_EXE) tests/power/macro_access.py --activity $(BUILD)/signoff/$(DESIGN)/activity/activity.tcl \
		--instances $(POWER_DIR)/selftest/none.tsv $(POWER_LIBS) > $(POWER_DIR)/selftest/none.txt; then \
		echo "a missing instance table gave a figure"; exit 1; fi
	grep -q "FAIL can't read .*none.tsv" $(POWER_DIR)/selftest/none.txt
	@echo "macro-access-selftest: the calculation fails on a pin without activity, a broken tie and a missing table"
