# ---------------------------------------------------------------
# verify.mk  verification and landing targets
# ---------------------------------------------------------------

.PHONY: ci cases model-check signoff-bench ci-tools ci-bench ci-mutants ci-xcheck ci-xcheck-fault ci-early

# ===============================================================
# Landing checks
# ===============================================================
ci:
	bash scripts/ci_checks.sh

ci-tools:
	@status=0; for command in $(TOOL_COMMANDS); do \
	    if command -v $$command >/dev/null 2>&1; then echo "found $$command"; else echo "MISSING $$command"; status=1; fi; \
	done; exit $$status

# ===============================================================
# Reference model and cases
# ===============================================================
cases:
	python3 tests/gen_cases.py

model-check:
	python3 tests/test_model.py

# ===============================================================
# Sign-off groups that need only the sources
# ===============================================================
SIGNOFF_FAST := lock,design,bench,coverage

signoff-bench:
	signoff run signoff/sgt.toml --only $(SIGNOFF_FAST) --out build/signoff/fast

ci-bench: signoff-bench

ci-mutants:
	signoff run signoff/sgt.toml --only mutants -j 8 --out build/signoff/mutants

# ===============================================================
# Four-state run after reset
# ===============================================================
XCHECK_DIR := build/xcheck

$(XCHECK_DIR)/files.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $@
	python3 -c 'import sys; from pathlib import Path; \
	    [print(p) for p in sorted(Path("$(FLOW_HOME)/platforms/asap7/verilog").glob("fakeram*256x*.v"))]' >> $@
	echo "-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $@
	echo tests/xcheck/sgt_xcheck_tb.sv >> $@

ci-xcheck: $(XCHECK_DIR)/files.f
	$(call simulate_4state,$(XCHECK_DIR)/files.f,sgt_xcheck_tb) > $(XCHECK_DIR)/log.txt 2>&1; status=$$?; \
	    tail -3 $(XCHECK_DIR)/log.txt; [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(XCHECK_DIR)/log.txt

# ===============================================================
# Early sign-off on the placed design
# ===============================================================
ci-early: $(BUILD)/placed.def
	signoff run signoff/sgt.toml --early $(BUILD)/placed.def

# The four-state run must fail on a copy whose input buffer count has no reset.
XCHECK_FAULT := $(XCHECK_DIR)/fault

ci-xcheck-fault: $(XCHECK_DIR)/files.f
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r rtl tests $(XCHECK_FAULT)/
	patch -s -d $(XCHECK_FAULT) -p1 < tests/xcheck/faults/held_without_reset.patch
	sed -e 's|^rtl/|$(XCHECK_FAULT)/rtl/|' -e 's|^tests/|$(XCHECK_FAULT)/tests/|' $(XCHECK_DIR)/files.f > $(XCHECK_FAULT)/files.f
	! $(call simulate_4state,$(XCHECK_FAULT)/files.f,sgt_xcheck_tb) > $(XCHECK_FAULT)/log.txt 2>&1
	grep -q "XCHECK FAIL" $(XCHECK_FAULT)/log.txt
