export DESIGN_NAME = fusion_engine
export PLATFORM = ihp-sg13g2

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
scripts := $(project)/flow
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macros := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(project)/$(FUNC_SDC)
export SCAN_PATHS_TIMED = 1

# views, slow corner for setup and fast for hold
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(macros),$(sram)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(macros),$(sram)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(macros),$(sram)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(scripts)/parasitics.tcl

# floorplan
# the outline frozen at RTL freeze (synthesis of run R10: 66% starting utilization, 1.6:1, core
# margins of 10 um), fixed so that a later change of the cell count moves no macro or pin
export DIE_AREA = 0 0 2683.255 1684.535
export CORE_AREA = 10.08 11.34 2673.12 1670.76
export MAKE_TRACKS = $(scripts)/tracks.tcl
export FASTROUTE_TCL = $(scripts)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_replace.tcl
export IO_CONSTRAINTS = $(scripts)/pins.tcl
export MACRO_PLACEMENT_TCL = $(scripts)/floorplan.tcl
export MACRO_HALO = 40
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export CHANNEL_A_SHARE = 0.3
export PDN_TCL = $(scripts)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(scripts)/capture_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(scripts)/after_global_place.tcl
export POST_RESIZE_TCL = $(scripts)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(scripts)/release_capture_flops.tcl
export SYNCHRONIZER_INSTANCES = u_sync_* *reset_sync*

include $(scripts)/clock.mk $(scripts)/route.mk $(scripts)/final.mk
