RESPIN_DIR := $(BUILD)/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_SYNTH_DIR := $(RESPIN_DIR)/synth
RESPIN_NETLIST := $(RESPIN_SYNTH_DIR)/$(DESIGN).v
RESPIN_PATCHES := $(sort $(wildcard eco/*.patch))
RESPIN_BASE := $(sort $(wildcard rtl/*.sv model/*.sv tb/*)) design.json

.PHONY: respin-src respin-synth signoff-respin-bench FORCE

# $(1) stamp, $(2) files: the stamp is rewritten, and so made newer, only when their contents change
define content_stamp
	mkdir -p $(dir $(1))
	sha256sum $(2) > $(1).next
	if cmp -s $(1).next $(1); then rm $(1).next; else mv $(1).next $(1); fi
endef

respin-src: $(RESPIN_DIR)/src.done

$(RESPIN_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RESPIN_BASE) $(RESPIN_PATCHES) eco/eco.mk)

# The patches are applied to a fresh copy, which is then synchronized by content into src, so that
# a file of src changes date only when its text changes.
$(RESPIN_DIR)/src.done: $(RESPIN_DIR)/inputs.sha256
	rm -rf $(RESPIN_DIR)/patched
	mkdir -p $(RESPIN_DIR)/patched $(RESPIN_SRC)
	cp -r rtl model tb design.json $(RESPIN_DIR)/patched/
	for patch in $(RESPIN_PATCHES); do \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(RESPIN_DIR)/patched < $$patch || exit 1; \
	done
	rsync -rc --delete $(RESPIN_DIR)/patched/ $(RESPIN_SRC)/
	rm -rf $(RESPIN_DIR)/patched
	touch $@

FORCE:

# synthesis of the patched RTL, its files in the order of the patched design.json
respin-synth: $(RESPIN_NETLIST)

$(RESPIN_DIR)/rtl.sha256: $(RESPIN_DIR)/src.done FORCE
	$(call content_stamp,$@,$(RESPIN_SRC)/rtl/*.sv)

# the patched design's files, which its design.json names under build/respin, in this build's respin
# folder (another for a speed grade)
RESPIN_RTL_FILES = $(subst build/respin/,$(RESPIN_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESPIN_SRC)/design.json))
$(RESPIN_NETLIST): RTL_FILES = $(RESPIN_RTL_FILES)
$(RESPIN_NETLIST): SYNTH_DIR = $(RESPIN_SYNTH_DIR)
$(RESPIN_NETLIST): $(RESPIN_DIR)/rtl.sha256 $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	$(call count_cells,$@,$(SYNTH_DIR)/cell_counts.txt)
	$(PYTHON_EXE) scripts/unit_counts.py $@ > $(SYNTH_DIR)/unit_counts.txt

# the front-end checks of the sign-off command on the patched copy
signoff-respin-bench: respin-src $(MACRO_LEFS)
	signoff run signoff/$(DESIGN)_respin.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/ci/respin-bench
