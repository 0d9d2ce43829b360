# layer XOR of the respin against the base revision
BASE_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
RESPIN_GDS ?= $(BUILD)/respin/flow/final/$(DESIGN).gds
XOR_DIR ?= $(BUILD)/respin
XOR_THREADS ?= 4
XOR = $(PYTHON_EXE) scripts/xor_front_end.py --threads $(XOR_THREADS)

.PHONY: xor xor-selftest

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
