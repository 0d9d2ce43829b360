# structure of the pixel-reset status in the synthesized netlist, which the crossings check does not
# judge (review case 14); STATUS_NETLIST selects another netlist
STATUS_NETLIST ?= $(NETLIST)

.PHONY: status-stages fault-def

status-stages:
	$(PYTHON_EXE) tests/netlist/status_stages.py $(STATUS_NETLIST)

# Planted faults in the clock-domain crossings are judged on the synthesized netlist. The crossings
# check reads the layout's DEF, so a faulty copy of the project gets an unplaced DEF of its netlist
# in that place. FAULT=1 is required because the target overwrites the routed DEF of a real build.
fault-def: $(NETLIST)
	$(if $(FAULT),,$(error fault-def replaces the routed DEF and is only for planted faults: add FAULT=1))
	mkdir -p $(FINAL_DIR)
	NETLIST=$(NETLIST) DEF=$(FINAL_DIR)/$(DESIGN).def openroad -exit tests/netlist/unplaced_def.tcl > $(BUILD)/fault_def.log 2>&1
