# Release 1.2.1: the run-to-limit mode, as a patch on a copy of the frozen RTL, model and case generator

# Each grade keeps its own patched copy and runs, so that both can run side by side.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/run_to_limit.patch
ECO_COPIED := $(wildcard rtl/*.v model/*.py tests/*.py)
ECO_DESIGN ?= designs/$(LEVEL)_eco1.json
ECO_CASE := run_to_limit

ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: eco-source eco-cases eco-cases-bad eco-model-tests eco-regression eco-regression-bad

# Patched copy
eco-source: $(ECO)/source.sha256
$(ECO)/source.inputs: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(record_inputs)
$(ECO)/source.sha256: $(ECO)/source.inputs
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > ../source.sha256.new
	mv $@.new $@
$(ECO_RTL): $(ECO)/source.sha256 ;

# Cases: the patched generator writes every case into a scratch folder, and each file must equal the committed
# one byte for byte, with none missing on either side.
ECO_CASES := $(ECO)/cases
$(ECO)/cases.log: $(ECO)/source.sha256
	rm -rf $(ECO_CASES) $@
	mkdir -p $(ECO_CASES)
	python3 $(ECO_SRC)/tests/gen_cases.py --folder $(ECO_CASES) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# eco_compare GENERATED, COMMITTED
eco_compare = status=0; count=0; \
	for file in $(1)/*.hex; do \
		name=$$(basename $$file); count=$$((count + 1)); \
		if [ ! -f $(2)/$$name ]; then \
			echo "$$name: not committed"; status=1; \
		elif ! cmp $$file $(2)/$$name; then \
			status=1; \
		fi; \
	done; \
	for file in $(2)/*.hex; do \
		[ -f $(1)/$$(basename $$file) ] || { echo "$$(basename $$file): not written by the generator"; status=1; }; \
	done; \
	echo "$$count case files compared"; \
	exit $$status

eco-cases: $(ECO)/cases.log
	@cat $<
	@$(call eco_compare,$(ECO_CASES),tests/cases)
	@echo "eco-cases: the patched generator writes every case in tests/cases byte for byte"

# The comparison must refuse a committed case with one digit changed.
eco-cases-bad: $(ECO)/cases.log
	rm -rf $(ECO)/cases_bad
	mkdir -p $(ECO)/cases_bad
	cp tests/cases/*.hex $(ECO)/cases_bad/
	cp tests/cases/eco_cases_bad/*.hex $(ECO)/cases_bad/
	@if ($(call eco_compare,$(ECO_CASES),$(ECO)/cases_bad)) > $(ECO)/cases_bad.log 2>&1; then \
		cat $(ECO)/cases_bad.log; echo "eco-cases-bad: the comparison passed a changed case"; exit 1; \
	fi; \
	cat $(ECO)/cases_bad.log; \
	for file in tests/cases/eco_cases_bad/*.hex; do \
		grep -q "$$(basename $$file) differ" $(ECO)/cases_bad.log \
			|| { echo "eco-cases-bad: $$(basename $$file) not found changed"; exit 1; }; \
	done; \
	[ $$(grep -c differ $(ECO)/cases_bad.log) -eq $$(ls tests/cases/eco_cases_bad/*.hex | wc -l) ] \
		|| { echo "eco-cases-bad: another file found changed"; exit 1; }; \
	echo "eco-cases-bad: the comparison refused the changed case, as it must"

eco-model-tests: $(ECO)/source.sha256
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Testbench built with Verilator as the sign-off bench check builds it, on the patched RTL and on the frozen one.
# The kit's RAM models OR the new word into the old one, so the copies write plainly, as the sign-off models do.
ECO_KIT := $(FLOW_HOME)/platforms/asap7/verilog
ECO_RAMS := $(ECO)/models/fakeram7_2048x39.v $(ECO)/models/fakeram_256x128.v
ECO_MODELS := $(ECO_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	models/fakeregfile_64x64.v $(ECO_RAMS)

$(ECO_RAMS): $(ECO)/models/%.v: $(ECO_KIT)/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { echo "$<: write statement not found"; rm -f $@; exit 1; }

# eco_bench FOLDER, RTL
eco_bench = rm -rf $(1)/obj; \
	verilator --binary --timing --timescale 1ns/1ps --top-module corsica_ldpc_tb -o bench --Mdir $(1)/obj -j 4 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
		-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		$(ECO_MODELS) $(2) tb/corsica_ldpc_tb.sv > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }

$(ECO)/bench/bench.inputs: tb/corsica_ldpc_tb.sv $(ECO_RTL) $(ECO_MODELS) FORCE
	@test -n "$(ECO_RTL)" || { echo "no RTL: $(ECO_DESIGN) lists no files"; exit 1; }
	$(record_inputs)
$(ECO)/bench/obj/bench: $(ECO)/bench/bench.inputs
	$(call eco_bench,$(ECO)/bench,$(ECO_RTL))

$(ECO)/frozen/bench.inputs: tb/corsica_ldpc_tb.sv $(RTL_FILES) $(ECO_MODELS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(record_inputs)
$(ECO)/frozen/obj/bench: $(ECO)/frozen/bench.inputs
	$(call eco_bench,$(ECO)/frozen,$(RTL_FILES))

# eco_run BENCH, LOGS, RUN: one run from the project's root, as sign-off runs it, with ten minutes at most. It
# passes when its last line before the simulator's closing lines (which start with "- ") is BENCH PASS, and no line
# reports a failure. A failing run shows its first failure, because the bench may print more after it.
eco_run = name=$$(echo "$(3)" | sed 's/^+//; s/ +/,/g'); \
	log=$(2)/$$name.log; \
	start=$$(date +%s%N); \
	timeout 600 $(1) +verilator+seed+1 $(3) +period_ns=$(ECO_PERIOD_NS) < /dev/null > $$log 2>&1; \
	code=$$?; \
	seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	seconds=$$(printf '%d.%02d' $$((seconds / 100)) $$((seconds % 100))); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	trouble=$$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' $$log); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$trouble" ]; then \
		verdict=pass; \
	else \
		verdict=FAIL; \
		last=$${trouble:-$$last}; \
	fi; \
	printf '%-30s %-4s %6s s  %s\n' "$$name" $$verdict $$seconds "$$last"

# The design description's twelve runs, the run that its bench list gives up for reset_repeat and the new
# case's run, on the patched RTL
ECO_GIVEN_UP := +test=reset_detector +seed=2
eco-regression: $(ECO)/bench/obj/bench
	@rm -rf $(ECO)/regression
	@mkdir -p $(ECO)/regression
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"] + ["$(ECO_GIVEN_UP)", "+test=$(ECO_CASE)"]))' \
		> $(ECO)/regression/runs.txt
	@echo "patched RTL of $(ECO_DESIGN), core_clk $(ECO_PERIOD_NS) ns"
	@while IFS= read -r run; do \
		$(call eco_run,$(ECO)/bench/obj/bench,$(ECO)/regression,$$run); \
	done < $(ECO)/regression/runs.txt | tee $(ECO)/regression/summary.txt
	@passed=$$(grep -c ' pass ' $(ECO)/regression/summary.txt); \
	total=$$(wc -l < $(ECO)/regression/runs.txt); \
	echo "eco-regression: $$passed of $$total runs passed"; \
	[ $$passed -eq $$total ]

# The new case must fail on the frozen RTL, which takes the mode packet as an unknown type: its eighth codeword,
# the first after the mode is set, ends after one iteration with error 13.
eco-regression-bad: $(ECO)/frozen/obj/bench
	@rm -rf $(ECO)/regression_bad
	@mkdir -p $(ECO)/regression_bad
	@echo "frozen RTL of design.json, core_clk $(ECO_PERIOD_NS) ns"
	@$(call eco_run,$(ECO)/frozen/obj/bench,$(ECO)/regression_bad,+test=$(ECO_CASE)) | tee $(ECO)/regression_bad/summary.txt
	@if grep -q ' pass ' $(ECO)/regression_bad/summary.txt; then \
		echo "eco-regression-bad: the new case passed on the frozen RTL"; exit 1; \
	fi; \
	if grep -m 1 'BENCH FAIL' $(ECO)/regression_bad/test=$(ECO_CASE).log \
		| grep -q 'BENCH FAIL: codeword 8: status_iterations 1, expected 10 '; then \
		echo "eco-regression-bad: the new case failed on the frozen RTL at the mode, as it must"; \
	else \
		echo "eco-regression-bad: the new case failed on the frozen RTL for another reason"; exit 1; \
	fi

# The mutant proofs on the patched RTL. The ECO level's draw leaves the same survivors as the base's (6, 14, 16,
# 24 and 109), and the patch changes the loader and the sequencer that the proofs of 24 and 109 read, so every
# proof and bad case runs again on a copy of the proofs whose RTL is the patched copy's.
ECO_PROOFS := $(ECO)/proofs
.PHONY: eco-mutant-proofs
eco-mutant-proofs: $(ECO)/source.sha256
	rm -rf $(ECO_PROOFS)
	mkdir -p $(ECO_PROOFS)
	cp -r $(ECO_SRC)/rtl $(ECO_PROOFS)/rtl
	cp --parents -r tests/formal tests/cases/mutant_proofs scripts/mutant_proofs.py $(ECO_PROOFS)
	cd $(ECO_PROOFS) && python3 scripts/mutant_proofs.py --jobs $(MUTANT_PROOF_JOBS)

# The new case must see the mode register's reset (DR-42): on the patched RTL with that reset taken out
# (tests/cases/eco_mode_reset_bad.patch), run_to_limit must fail at codeword 22, the first after the core reset
# that comes with the mode at 1, which runs to the limit of 10 where it must stop after 1 iteration. The
# four-state reset simulation (make eco-reset-x) cannot see this, since it runs no codeword.
ECO_RESET_BAD := $(ECO)/mode_reset_bad
.PHONY: eco-mode-reset-bad
eco-mode-reset-bad: $(ECO)/source.sha256 $(ECO_MODELS) tests/cases/eco_mode_reset_bad.patch
	rm -rf $(ECO_RESET_BAD)
	mkdir -p $(ECO_RESET_BAD)
	cp -r $(ECO_SRC)/rtl $(ECO_RESET_BAD)/rtl
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_RESET_BAD) < tests/cases/eco_mode_reset_bad.patch
	$(call eco_bench,$(ECO_RESET_BAD),$(addprefix $(ECO_RESET_BAD)/,$(RTL_FILES)))
	@$(call eco_run,$(ECO_RESET_BAD)/obj/bench,$(ECO_RESET_BAD),+test=$(ECO_CASE)) | tee $(ECO_RESET_BAD)/summary.txt
	@if grep -q ' pass ' $(ECO_RESET_BAD)/summary.txt; then \
		echo "eco-mode-reset-bad: the new case passed with the mode register out of reset"; exit 1; \
	fi; \
	if grep -m 1 'BENCH FAIL' $(ECO_RESET_BAD)/test=$(ECO_CASE).log \
		| grep -q 'BENCH FAIL: codeword 22: status_iterations 10, expected 1 '; then \
		echo "eco-mode-reset-bad: the new case failed after the core reset, as it must"; \
	else \
		echo "eco-mode-reset-bad: the new case failed for another reason"; exit 1; \
	fi
