include tools/sim.mk

SIM_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(subst /results/,/reports/,$(RESULTS))/scan_chains.txt
NETLIST_SIM_DIR = $(BUILD)/verif
BROKEN_CHAIN ?= 7
UNRESET_PORTS ?= out_de ahb_hreadyout

GATE_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)

.PHONY: scan-flush scan-flush-selftest reset-x reset-x-selftest

# scan flush of every chain: $(1) netlist, $(2) work folder
define scan_flush
$(PYTHON_EXE) tests/netlist/scan_chains.py $(SCAN_CHAINS) -o $(2)/scan_chains.svh && \
$(call gate_sim,scan_flush_tb,$(GATE_MODELS) $(1) tests/netlist/scan_flush_tb.sv,$(2),$(2)/sim.log)
endef

scan-flush: $(SIM_NETLIST) $(SCAN_CHAINS)
	rm -rf $(NETLIST_SIM_DIR)/scan-flush
	mkdir -p $(NETLIST_SIM_DIR)/scan-flush
	$(call scan_flush,$<,$(NETLIST_SIM_DIR)/scan-flush) || { tail -n 30 $(NETLIST_SIM_DIR)/scan-flush/sim.log; exit 1; }
	grep "^SCAN FLUSH PASS" $(NETLIST_SIM_DIR)/scan-flush/sim.log

# a copy whose scan output skips the last flop of one chain must fail on that chain alone
scan-flush-selftest: $(SIM_NETLIST) $(SCAN_CHAINS)
	rm -rf $(NETLIST_SIM_DIR)/scan-flush-selftest
	mkdir -p $(NETLIST_SIM_DIR)/scan-flush-selftest
	$(PYTHON_EXE) tests/netlist/netlist_fault.py $< --chains $(SCAN_CHAINS) --bypass-chain $(BROKEN_CHAIN) \
		-o $(NETLIST_SIM_DIR)/scan-flush-selftest/broken.v
	if $(call scan_flush,$(NETLIST_SIM_DIR)/scan-flush-selftest/broken.v,$(NETLIST_SIM_DIR)/scan-flush-selftest); then \
		echo "scan flush passed a broken chain"; exit 1; fi
	grep "FAIL chain $(BROKEN_CHAIN) on" $(NETLIST_SIM_DIR)/scan-flush-selftest/sim.log
	test "$$(grep -c 'FAIL chain' $(NETLIST_SIM_DIR)/scan-flush-selftest/sim.log)" = 1

# control outputs known from the reset assertion on: $(1) netlist, $(2) work folder
define reset_x
$(call gate_sim,reset_x_tb,$(GATE_MODELS) $(1) tests/netlist/reset_x_tb.sv,,$(2)/sim.log)
endef

reset-x: $(SIM_NETLIST)
	rm -rf $(NETLIST_SIM_DIR)/reset-x
	mkdir -p $(NETLIST_SIM_DIR)/reset-x
	$(call reset_x,$<,$(NETLIST_SIM_DIR)/reset-x) || { tail -n 30 $(NETLIST_SIM_DIR)/reset-x/sim.log; exit 1; }
	grep "^RESET X PASS" $(NETLIST_SIM_DIR)/reset-x/sim.log

# a copy in which the registers behind some output ports have no reset must fail on each of them
reset-x-selftest: $(SIM_NETLIST)
	rm -rf $(NETLIST_SIM_DIR)/reset-x-selftest
	mkdir -p $(NETLIST_SIM_DIR)/reset-x-selftest
	$(PYTHON_EXE) tests/netlist/netlist_fault.py $< --tie-reset $(UNRESET_PORTS) \
		-o $(NETLIST_SIM_DIR)/reset-x-selftest/unreset.v
	if $(call reset_x,$(NETLIST_SIM_DIR)/reset-x-selftest/unreset.v,$(NETLIST_SIM_DIR)/reset-x-selftest); then \
		echo "reset simulation passed a register without reset"; exit 1; fi
	$(foreach port,$(UNRESET_PORTS),\
		grep "FAIL $(port) has unknown bits" $(NETLIST_SIM_DIR)/reset-x-selftest/sim.log &&) true
