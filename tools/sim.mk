SIMULATOR ?= poppy
SIM_THREADS ?= 4

# gate-level run of a netlist in four states, from X and without timing:
# $(1) top, $(2) files, $(3) include folder or empty, $(4) log
define gate_sim
$(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top $(1) $(if $(3),-I $(3)) $(2) > $(4) 2>&1
endef

# bench run of the RTL with the kit's cell and memory models: $(1) top, $(2) files, $(3) plusargs, $(4) log
define rtl_sim
$(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top $(1) $(2) $(3) > $(4) 2>&1
endef
