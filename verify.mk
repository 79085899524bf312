# ---------------------------------------------------------------
# verify.mk  verification and landing targets
# ---------------------------------------------------------------

.PHONY: ci cases model-check signoff-bench ci-tools ci-bench ci-mutants ci-xcheck ci-xcheck-fault ci-early \
        equivalence ci-equivalence ci-equivalence-fault

include tools/equivalence.mk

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

# ===============================================================
# Equivalence of the last netlist with the RTL
# ===============================================================
# The last netlist is written from the final DEF; EQ_DEF or EQ_NETLIST can name another.
EQ_DIR     ?= build/eq
EQ_SYNTH   ?= $(BUILD)/synth.v
EQ_DEF     ?= $(BUILD)/final.def
EQ_NETLIST ?= $(EQ_DIR)/$(basename $(notdir $(EQ_DEF))).v
EQ_REMOVED := scan_out
EQ_HELD    := scan_en=0
EQ_THREADS := 4
EQ_BUDGET  := 1200

$(EQ_DIR)/$(basename $(notdir $(EQ_DEF))).v: $(EQ_DEF) $(BUILD)/kit/stamp scripts/write_netlist.tcl
	@mkdir -p $(@D)
	SGT_THREADS=$(EQ_THREADS) SGT_KIT_DIR=$(BUILD)/kit SGT_DEF=$(EQ_DEF) SGT_NETLIST=$@ \
	    $(call layout,scripts/write_netlist.tcl) > $(EQ_DIR)/write_netlist.log 2>&1

# Scan is held off, so the scan outputs leave copies of both netlists as they leave the reference. The
# copies are made on every run, because EQ_NETLIST may name an older file than the last copy.
define functional_copies
	@mkdir -p $(EQ_DIR)
	python3 scripts/remove_ports.py $(EQ_SYNTH) $(EQ_DIR)/functional_synth.v --top sgt_top $(EQ_REMOVED)
	python3 scripts/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/functional.v --top sgt_top $(EQ_REMOVED)
endef

EQ_INPUTS := $(EQ_SYNTH) $(EQ_NETLIST) $(RTL) $(DESIGN_JSON) scripts/remove_ports.py tools/equivalence_job.py

equivalence: $(EQ_INPUTS)
	$(functional_copies)
	$(call prove_equal,$(EQ_DIR)/proof,$(EQ_DIR)/functional_synth.v,$(EQ_DIR)/functional.v)

ci-equivalence: equivalence

# The proof must fail on a copy of the last netlist in which one NAND of the input unit is a NOR.
ci-equivalence-fault: $(EQ_INPUTS) scripts/change_gate.py
	$(functional_copies)
	python3 scripts/change_gate.py $(EQ_DIR)/functional.v $(EQ_DIR)/fault.v --unit u_field_in --cell NAND2xp5 --to NOR2xp33
	$(call prove_different,$(EQ_DIR)/fault,$(EQ_DIR)/functional_synth.v,$(EQ_DIR)/fault.v)

# ===============================================================
# Scan shift flush of every chain
# ===============================================================
include tools/scan.mk

SCAN_DIR     := build/scan
SCAN_DEF     ?= $(BUILD)/final.def
SCAN_NETLIST := $(SCAN_DIR)/$(basename $(notdir $(SCAN_DEF))).v
SCAN_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS  := $(sort $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v))
SCAN_RAMS    := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
SCAN_CUT     := 5 700

.PHONY: scan-flush scan-flush-fault

$(SCAN_NETLIST): $(SCAN_DEF) $(BUILD)/kit/stamp scripts/write_netlist.tcl
	@mkdir -p $(@D)
	SGT_THREADS=4 SGT_KIT_DIR=$(BUILD)/kit SGT_DEF=$(SCAN_DEF) SGT_NETLIST=$@ \
	    $(call layout,scripts/write_netlist.tcl) > $(SCAN_DIR)/write_netlist.log 2>&1

$(SCAN_DIR)/cells_vt.v: tests/scan/kit_variants.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	python3 tests/scan/kit_variants.py $@ $(SCAN_MODELS)

$(SCAN_DIR)/chains.svh: $(SCAN_NETLIST) tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $@ > $(SCAN_DIR)/chains.log

# File list with the netlist under test
define scan_files
	{ for ram in $(SCAN_RAMS); do echo $$ram; done; \
	  for model in $(SCAN_MODELS) $(abspath $(SCAN_DIR)/cells_vt.v); do echo "-v $$model"; done; \
	  echo "+incdir+$(abspath $(SCAN_DIR))"; \
	  echo $(abspath tests/scan/sgt_scan_tb.sv); \
	  echo $(abspath $(2)); } > $(1)
endef

scan-flush: $(SCAN_DIR)/chains.svh $(SCAN_DIR)/cells_vt.v tests/scan/sgt_scan_tb.sv
	$(call scan_files,$(SCAN_DIR)/files.f,$(SCAN_NETLIST))
	$(call simulate_netlist,$(SCAN_DIR)/files.f,sgt_scan_tb,$(SCAN_DIR)/log.txt); status=$$?; \
	    grep "^SCAN" $(SCAN_DIR)/log.txt; [ $$status -eq 0 ] && grep -q "^SCAN PASS all" $(SCAN_DIR)/log.txt

# The flush must fail on a copy of the netlist with one link of chain 5 cut, and on that chain alone. The
# bench keeps the lengths traced in the intact netlist.
scan-flush-fault: $(SCAN_DIR)/chains.svh $(SCAN_DIR)/cells_vt.v tests/scan/sgt_scan_tb.sv
	@mkdir -p $(SCAN_DIR)/fault
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/fault/chains.svh --cut $(SCAN_CUT) $(SCAN_DIR)/fault/cut.v \
	    > $(SCAN_DIR)/fault/chains.log
	$(call scan_files,$(SCAN_DIR)/fault/files.f,$(SCAN_DIR)/fault/cut.v)
	! $(call simulate_netlist,$(SCAN_DIR)/fault/files.f,sgt_scan_tb,$(SCAN_DIR)/fault/log.txt)
	grep "^SCAN" $(SCAN_DIR)/fault/log.txt
	[ "$$(grep -c '^SCAN FAIL' $(SCAN_DIR)/fault/log.txt)" -eq 1 ] && grep -q "^SCAN FAIL chain 5 " $(SCAN_DIR)/fault/log.txt
