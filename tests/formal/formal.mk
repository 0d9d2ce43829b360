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

# proofs of a minute or more, longest first by their time on an idle machine
FORMAL_LONGEST := mutant_2_needed_ignored mutant_108_slots_reach mutant_2_no_late_rule mutant_108_data_lane0 \
	mutant_108_data_lane2 mutant_108_data_lane1 mutant_2_early mutant_2_top mutant_108_data_lane3 mutant_12_frames \
	mutant_2_next_frame_late mutant_2_top_reach mutant_2_next_frame mutant_2 mutant_12_frames_reach \
	mutant_108_output_any_b mutant_2_rows mutant_108_timing mutant_2_top_word_timing_dropped mutant_2_next_frame_rows \
	mutant_2_top_height_rule_dropped mutant_108_slots_unruled

# make starts the jobs of a target in the order of its list, so the longest proofs go first and the
# short ones fill in behind them
formal_results = $(addprefix $(FORMAL_DIR)/,$(addsuffix /result.txt,$(filter $(1),$(FORMAL_LONGEST)) \
	$(filter-out $(FORMAL_LONGEST),$(1))))

include $(wildcard tests/formal/*/proof.mk)

.PHONY: formal-proofs formal-proofs-selftest formal-all respin-formal-proofs ci-formal ci-formal-base ci-formal-respin

formal-proofs: $(call formal_results,$(FORMAL_PROOFS))

formal-proofs-selftest: $(call formal_results,$(FORMAL_SELFTESTS))

# proofs and self-tests side by side, each on one thread
formal-all:
	$(MAKE) --no-print-directory -j$(FORMAL_JOBS) formal-proofs formal-proofs-selftest

# the same proofs on the respin's patched RTL
respin-formal-proofs: respin-src
	$(MAKE) --no-print-directory -j$(FORMAL_JOBS) formal-proofs FORMAL_RTL=$(RESPIN_SRC)/rtl FORMAL_DIR=$(RESPIN_DIR)/formal

# For CI: the proofs of both revisions under one job server, each list longest first. The respin's
# sources are made beforehand (make ci-prepare), so that this lane does not make them while another
# lane reads them.
# ten jobs end the 10,100 s of proofs near the longest one (953 s), and more would only slow the
# layout's lane beside them
CI_FORMAL_JOBS ?= 10

ci-formal:
	test -f $(RESPIN_DIR)/src.done
	$(MAKE) --no-print-directory -j$(CI_FORMAL_JOBS) ci-formal-base ci-formal-respin

ci-formal-base:
	$(MAKE) --no-print-directory $(call formal_results,$(FORMAL_SELFTESTS) $(FORMAL_PROOFS))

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
