GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# synthesis: RTL to a flat netlist, with reports beside it
define synthesize
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1
endef

# cell count and area of a netlist, by cell: $(1) netlist, $(2) report
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
define count_cells
	$(GATESYN) counts --top $(DESIGN) --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),--macro-lib $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	-o $(2) $(1) > /dev/null 2>&1
endef

# the tool's own commands behind the flow's hooks
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# layout: the flow's stages run in the place and route tool; the netlist and SDC copied
# into the results are taken as they are
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
	-o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

# a layout script on a saved stage: $(1) script, $(2) database, $(3) log
define layout_script
	ODB=$(2) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit $(1) > $(3) 2>&1
endef

# equivalence of a layout netlist with the RTL: $(1) work folder, whose in/ holds net.v and the
# synthesis stages; the checker refuses paths through links, so it runs in the real folder
EQCHECK ?= eqcheck
EQCHECK_WALL_S ?= 3600
define equivalence
	$(GATESYN) ref --top $(DESIGN) --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),--lib $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	--remove-port scan_out -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(DESIGN)'" \
	"verilog_design2_top: '$(DESIGN)'" \
	"liberty_files: ['$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$(foreach macro,$(MACROS),, '$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib')]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['pix_clk', 'fab_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"reset: {pix_rst_n: 0, fab_rst_n: 0}" \
	$(if $(word 2,$(3)),"reset_cycles: 24" "settle_on: each_clock","reset_cycles: 3") \
	"hints: ['in/st']" \
	"report_json: 'report.json'" \
	"log_file: 'eqcheck.log'" \
	"threads: $(SYNTH_THREADS)" \
	"budget_wall_s: $(EQCHECK_WALL_S)" > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1
endef

# equivalence of a mutated copy of the RTL with the RTL, at the ports of one module: $(1) work
# folder, whose mutant/ holds the mutated rtl/, $(2) module, $(3) clocks, $(4) resets, held low at
# the start, $(5) inputs held at 0, $(6) exit code that the check must give (0 proved, 1 refuted),
# which alone writes result.txt, $(7) macros read from the kit's behavioural model instead of being
# compared at their pins, $(8) further sources of both designs, such as a proof wrapper. The RTL is
# the reference in word cells and the mutant is read into one-bit cells without mapping. With one
# clock the resets are held for 3 of its cycles. With several the control rule is off, as in the
# equivalence above, and the resets are held for 24 rounds of all clocks, which covers the two
# cycles that the synchronous reset of the pixel domain lags. Registers without a reset power up
# alike in both designs (coupled), because the mutant and the RTL describe the same flip-flops and
# macro cells.
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 900
comma := ,
yaml_list = $(subst $(eval) ,$(comma) ,$(strip $(1)))
yaml_zeros = $(subst ?, ,$(subst $(eval) ,$(comma) ,$(foreach name,$(1),$(name):?0)))
mutant_boxes = $(filter-out $(1),$(MACROS))
mutant_libs = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(call mutant_boxes,$(1)),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
mutant_models = $(foreach macro,$(1),$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v) \
	$(if $(filter RM_IHPSG13_1P_%,$(1)),$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
	$(if $(filter RM_IHPSG13_2P_%,$(1)),$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

define mutant_equivalence
	$(GATESYN) ref --top $(2) -D FUNCTIONAL $(addprefix --lib ,$(call mutant_libs,$(7))) -o $(1)/in/golden.v \
	$(RTL_FILES) $(abspath $(8)) $(call mutant_models,$(7)) > $(1)/golden.log 2>&1
	cd $(1)/mutant && MUTANT_TOP=$(2) MUTANT_OUT=../in/mutant.gates.v MUTANT_THREADS=$(MUTANT_THREADS) RTL_FILES="$(RTL_FILES)" \
	MUTANT_BOXES="$(call mutant_boxes,$(7))" MUTANT_SOURCES="$(abspath $(8)) $(call mutant_models,$(7))" \
	$(GATESYN) $(CURDIR)/tools/mutant.tcl > ../mutant.log 2>&1
	printf '%s\n' \
	"input_paths:" \
	"  - ['in/golden.v', 'in/golden.v.boxes']" \
	"  - ['in/mutant.gates.v', 'in/golden.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: [$(call yaml_list,$(foreach file,$(call mutant_libs,$(7)),'$(file)'))]" \
	"mode: reset" \
	"golden_x: free" \
	"coarse_cells: true" \
	"fine_cells: both" \
	"unset_registers: coupled" \
	"clock: [$(call yaml_list,$(3))]" \
	"reset: {$(call yaml_zeros,$(4))}" \
	$(if $(word 2,$(3)),"reset_cycles: 24" "settle_on: each_clock","reset_cycles: 3") \
	$(if $(strip $(5)),"constants: {$(call yaml_zeros,$(5))}") \
	$(if $(word 2,$(3)),"control_rule: off") \
	"report_json: 'report.json'" \
	"log_file: 'eqcheck.log'" \
	"trace_vcd: 'trace.vcd'" \
	"threads: $(MUTANT_THREADS)" \
	"budget_wall_s: $(MUTANT_WALL_S)" > $(1)/job.yaml
	cd "$$(realpath $(1))" && { start=$$(date +%s); $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "exit code $$status, expected $(6), $$(( $$(date +%s) - start )) s" | tee verdict.txt; \
	test $$status -eq $(6) && mv verdict.txt result.txt; }
endef
