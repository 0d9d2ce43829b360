# proofs by k-induction in the model checker, where the equivalence checker gave no answer. Each
# proof is a folder in tests/formal with a proof.sby and its harness. PATCH names a mutant whose
# patched copy of the RTL is read beside the RTL, with every module renamed by the suffix _mutant
# (in mutant/), WRAP adds files such as an input-rule wrapper to both designs, TASK picks a task of
# the .sby file, and EXPECT is the status that the proof must end with: PASS, or FAIL for a
# self-test that must find a counterexample, or ERROR for a structural check whose script must
# stop; SAYS is then a text that the log must hold. FORMAL_RTL and FORMAL_DIR take the proofs to another
# copy of the RTL, such as the respin's, whose files can differ: rtl.f and mutant.f list the files of
# each design for read_slang -f, with rtl/ and mutant/ named as folders under [files].
FORMAL_DIR := $(BUILD)/formal
FORMAL_RTL := rtl
FORMAL_PROOFS :=
FORMAL_SELFTESTS :=
FORMAL_JOBS ?= 8

include $(wildcard tests/formal/*/proof.mk)

.PHONY: formal-proofs formal-proofs-selftest formal-all respin-formal-proofs ci-formal ci-formal-base ci-formal-respin

formal-proofs: $(addprefix $(FORMAL_DIR)/,$(addsuffix /result.txt,$(FORMAL_PROOFS)))

formal-proofs-selftest: $(addprefix $(FORMAL_DIR)/,$(addsuffix /result.txt,$(FORMAL_SELFTESTS)))

# proofs and self-tests side by side, each on one thread
formal-all:
	$(MAKE) --no-print-directory -j$(FORMAL_JOBS) formal-proofs formal-proofs-selftest

# the same proofs on the respin's patched RTL
respin-formal-proofs: respin-src
	$(MAKE) --no-print-directory -j$(FORMAL_JOBS) formal-proofs FORMAL_RTL=$(RESPIN_SRC)/rtl FORMAL_DIR=$(RESPIN_DIR)/formal

# For CI: the proofs of both revisions under one job server, the base's self-tests first, since
# the longest runs are among them. The respin's sources are made beforehand (make ci-prepare),
# so that this lane does not make them while another lane reads them.
ci-formal:
	test -f $(RESPIN_DIR)/src.done
	$(MAKE) --no-print-directory -j$(FORMAL_JOBS) ci-formal-base ci-formal-respin

ci-formal-base:
	$(MAKE) --no-print-directory formal-proofs-selftest formal-proofs

ci-formal-respin:
	$(MAKE) --no-print-directory formal-proofs FORMAL_RTL=$(RESPIN_SRC)/rtl FORMAL_DIR=$(RESPIN_DIR)/formal

.SECONDEXPANSION:
$(FORMAL_DIR)/%/result.txt: $$(wildcard tests/formal/$$(FOLDER_$$*)/*) $$(PATCH_$$*) $$(WRAP_$$*) $$(wildcard $$(FORMAL_RTL)/*.sv) $(wildcard tests/formal/models/*) tests/formal/rename_modules.py
	rm -rf $(FORMAL_DIR)/$*
	mkdir -p $(FORMAL_DIR)/$*/src
	cp -r $(FORMAL_RTL)/. $(FORMAL_DIR)/$*/src/rtl
	cp tests/formal/models/* tests/formal/$(FOLDER_$*)/* $(WRAP_$*) $(FORMAL_DIR)/$*/src/
	cd $(FORMAL_DIR)/$*/src && { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg[.]sv$$'; } > rtl.f
	$(if $(PATCH_$*),mkdir -p $(FORMAL_DIR)/$*/mutated/rtl && cp -r $(FORMAL_RTL)/. $(FORMAL_DIR)/$*/mutated/rtl \
		&& patch -s -p1 -d $(FORMAL_DIR)/$*/mutated < $(PATCH_$*) \
		&& $(PYTHON_EXE) tests/formal/rename_modules.py --suffix _mutant -o $(FORMAL_DIR)/$*/src/mutant \
		$(FORMAL_DIR)/$*/mutated/rtl/*.sv $(WRAP_$*) > $(FORMAL_DIR)/$*/rename.log \
		&& cd $(FORMAL_DIR)/$*/src && ls mutant/*.sv > mutant.f)
	cd $(FORMAL_DIR)/$*/src && { start=$$(date +%s); sby -f -d ../run proof.sby $(TASK_$*) > ../sby.log 2>&1; \
		status=$$(head -n 1 ../run/status 2>/dev/null | cut -d' ' -f1); \
		echo "status $${status:-none}, expected $(EXPECT_$*), $$(( $$(date +%s) - start )) s" | tee ../verdict.txt; \
		test "$$status" = "$(EXPECT_$*)" $(if $(SAYS_$*),&& grep -qF '$(SAYS_$*)' ../sby.log) && mv ../verdict.txt ../result.txt; }
