# ---------------------------------------------------------------
# Makefile  sgt_top from RTL to GDS and sign-off
# ---------------------------------------------------------------
include tools/tools.mk
include tools/eco.mk

SHELL       := /bin/bash
DESIGN_JSON ?= design.json
BUILD       := build/sgt
THREADS     := 8
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: all synth floorplan place cts route final gds picture picture-routed check-floorplan check-floorplan-fault \
        ci-flow ci-route ci-route-fault signoff clean FORCE
all: gds

# The verification targets name the variables above in their prerequisites.
include verify.mk

# ===============================================================
# Stage inputs
# ===============================================================
# A stage runs again only when the content of its inputs changes: each stage keeps the sums of its inputs in a
# file that is rewritten, and so dated anew, only when they differ or an output of the stage is missing.
define input_sums
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@for output in $(3); do [[ -e $$output ]] || rm -f $@; done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Wall time of a stage, kept beside its log.
define timed
	@start=$$(date +%s); $(1); status=$$?; echo $$(( $$(date +%s) - start )) > $(2)/seconds; exit $$status
endef

# ===============================================================
# Kit views
# ===============================================================
KIT := $(BUILD)/kit
# Named, not found by wildcard: a wildcard is empty in a clean build, and the next make would find the
# stage inputs changed.
KIT_LEFS := $(foreach vt,L R SL,$(KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(KIT)/stamp: flow/kit_lefs.py flow/sgt_design.py
	python3 flow/kit_lefs.py $(KIT)
	touch $@

# ===============================================================
# Late kit release
# ===============================================================
# The banned cells, their resizes, the late extraction rules and the late layer RC, all derived from the installed
# kit. The start step times the frozen layout on the frozen and on the late rules and counts its banned instances.
.PHONY: late-kit late-kit-fault late-start

LATE         := build/late
LATE_THREADS := 4
LATE_OUTPUTS := $(LATE)/banned.tsv $(LATE)/resize.tsv $(LATE)/rcx_late.rules $(LATE)/layer_rc.tcl
LATE_INPUTS   = flow/late_kit.py flow/sgt_design.py flow/settings.tcl $(shell python3 flow/late_kit.py --inputs)

$(LATE)/kit.sums: FORCE
	$(call input_sums,$(LATE_INPUTS),,$(LATE_OUTPUTS))

$(LATE)/resize.tsv: $(LATE)/kit.sums
	python3 flow/late_kit.py $(LATE)

late-kit: $(LATE)/resize.tsv

# The script must stop with its message and write nothing on a Liberty file that is missing, on a layer that the
# layer RC lacks and on a rules row that it cannot parse.
late-kit-fault:
	rm -rf $(LATE)/fault
	python3 tests/late_kit/spoil_kit.py $(FLOW_HOME)/platforms/asap7 $(LATE)/fault
	@for case in missing layer row; do \
	    ! FLOW_HOME=$(LATE)/fault/$$case python3 flow/late_kit.py $(LATE)/fault/$$case/out > $(LATE)/fault/$$case.txt 2>&1 \
	        || { echo "late-kit-fault: $$case passed"; exit 1; }; \
	    [ ! -e $(LATE)/fault/$$case/out ] || { echo "late-kit-fault: $$case wrote files"; exit 1; }; \
	    cat $(LATE)/fault/$$case.txt; \
	done
	grep -q "^late_kit: missing kit file .*asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz$$" $(LATE)/fault/missing.txt
	grep -q "^late_kit: layer M5 not found in .*setRC.tcl$$" $(LATE)/fault/layer.txt
	grep -q "^late_kit: .*rcx_patterns.rules line [0-9]*: cannot parse table row" $(LATE)/fault/row.txt

LATE_START_INPUTS = $(LATE_OUTPUTS) $(BUILD)/finish/final.odb flow/late_start.tcl flow/late_start.py flow/common.tcl \
                    flow/corners.tcl flow/settings.tcl constraints/sgt_func.sdc constraints/sgt_shift.sdc tools/tools.mk

$(LATE)/start.sums: $(LATE)/resize.tsv FORCE
	$(call input_sums,$(LATE_START_INPUTS),$(LAYOUT_VERSION),$(LATE)/start/summary.rst)

# The frozen database is read as it stands and never rebuilt from here.
$(LATE)/start/summary.rst: $(LATE)/start.sums
	@for mode in func shift; do \
	    mkdir -p $(@D)/$$mode; \
	    echo "late start, $$mode mode"; \
	    start=$$(date +%s); \
	    SGT_THREADS=$(LATE_THREADS) SGT_KIT_DIR=$(KIT) SGT_MODE=$$mode SGT_SDC=constraints/sgt_$$mode.sdc SGT_LATE_DIR=$(LATE) \
	        SGT_STAGE_DIR=$(@D)/$$mode SGT_FINAL_DB=$(BUILD)/finish/final.odb \
	        $(call layout,flow/late_start.tcl) > $(@D)/$$mode/log.txt 2>&1 || exit 1; \
	    echo $$(( $$(date +%s) - start )) > $(@D)/$$mode/seconds; \
	done
	python3 flow/late_start.py $(LATE) > $@.new
	mv $@.new $@

late-start: $(LATE)/start/summary.rst

# ===============================================================
# Synthesis
# ===============================================================
SYNTH_INPUTS := $(RTL) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/sgt_func.sdc

$(BUILD)/synth.sums: FORCE
	$(call input_sums,$(SYNTH_INPUTS),$(SYNTH_VERSION),$(BUILD)/synth.v)

$(BUILD)/synth.v: $(BUILD)/synth.sums
	@mkdir -p $(BUILD)/synth
	$(call timed,$(call synthesize,$(BUILD)/synth,constraints/sgt_func.sdc,$(RTL)) > $(BUILD)/synth/log.txt 2>&1,$(BUILD)/synth)
	cp $(BUILD)/synth/synth.v $@
	python3 flow/cell_report.py $@ $(RTL) > $(BUILD)/synth/cells_by_unit.rst

synth: $(BUILD)/synth.v

# ===============================================================
# Floorplan
# ===============================================================
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(KIT_LEFS) flow/floorplan.py flow/sgt_design.py flow/floorplan.tcl flow/pdn.tcl \
                    flow/scan_swap.tcl flow/common.tcl flow/settings.tcl constraints/sgt_func.sdc tools/tools.mk

$(BUILD)/floorplan.sums: $(BUILD)/synth.v $(KIT)/stamp FORCE
	$(call input_sums,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION),$(BUILD)/floorplan/floorplan.odb)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan.sums
	@mkdir -p $(@D)
	python3 flow/floorplan.py $(BUILD)/synth.v --json $(@D)/plan.json --tcl $(@D)/plan.tcl | tee $(@D)/plan.txt
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(@D) SGT_NETLIST=$(BUILD)/synth.v SGT_SDC=constraints/sgt_func.sdc \
	    $(call layout,flow/floorplan.tcl) > $(@D)/log.txt 2>&1,$(@D))

floorplan: $(BUILD)/floorplan/floorplan.odb

# ===============================================================
# Placement
# ===============================================================
PLACE_INPUTS := $(BUILD)/floorplan/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_paths.tcl \
                flow/common.tcl flow/settings.tcl flow/place_report.py constraints/sgt_func.sdc tools/tools.mk

$(BUILD)/place.sums: $(BUILD)/floorplan/floorplan.odb $(KIT)/stamp FORCE
	$(call input_sums,$(PLACE_INPUTS),$(LAYOUT_VERSION),$(BUILD)/placed.def)

$(BUILD)/placed.def: $(BUILD)/place.sums
	@mkdir -p $(BUILD)/place
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(BUILD)/place SGT_FLOORPLAN_DB=$(BUILD)/floorplan/floorplan.odb \
	    SGT_SDC=constraints/sgt_func.sdc $(call layout,flow/place.tcl) > $(BUILD)/place/log.txt 2>&1,$(BUILD)/place)
	cp $(BUILD)/place/placed.def $@
	python3 flow/place_report.py $(BUILD)/place > $(BUILD)/place/worst_paths.rst

place: $(BUILD)/placed.def

# ===============================================================
# Clock tree
# ===============================================================
CTS_INPUTS := $(BUILD)/placed.def flow/cts.tcl flow/corners.tcl flow/common.tcl flow/settings.tcl \
              constraints/sgt_func.sdc tools/tools.mk

$(BUILD)/cts.sums: $(BUILD)/placed.def FORCE
	$(call input_sums,$(CTS_INPUTS),$(LAYOUT_VERSION),$(BUILD)/cts/cts.odb)

$(BUILD)/cts/cts.odb: $(BUILD)/cts.sums
	@mkdir -p $(@D)
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(@D) SGT_PLACE_DB=$(BUILD)/place/place.odb \
	    SGT_SDC=constraints/sgt_func.sdc $(call layout,flow/cts.tcl) > $(@D)/log.txt 2>&1,$(@D))

cts: $(BUILD)/cts/cts.odb

# ===============================================================
# Routing
# ===============================================================
# SRAM clock taps chosen again on the extracted wires of the route stage; 0 leaves the taps of the clock tree
# stage, as in release 1.1.
ROUTED_TAPS ?= 1

ROUTE_INPUTS := $(BUILD)/cts/cts.odb flow/route.tcl flow/sram_taps.tcl flow/corners.tcl flow/common.tcl \
                flow/settings.tcl constraints/sgt_func.sdc tools/tools.mk

$(BUILD)/route.sums: $(BUILD)/cts/cts.odb FORCE
	$(call input_sums,$(ROUTE_INPUTS),$(LAYOUT_VERSION) routed_taps=$(ROUTED_TAPS),$(BUILD)/route/route.odb)

$(BUILD)/route/route.odb: $(BUILD)/route.sums
	@mkdir -p $(@D)
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(@D) SGT_CTS_DB=$(BUILD)/cts/cts.odb \
	    SGT_SDC=constraints/sgt_func.sdc SGT_ROUTED_TAPS=$(ROUTED_TAPS) $(call layout,flow/route.tcl) \
	    > $(@D)/log.txt 2>&1,$(@D))

route: $(BUILD)/route/route.odb

# ===============================================================
# Fill and final layout
# ===============================================================
FINAL_INPUTS := $(BUILD)/route/route.odb flow/finish.tcl flow/common.tcl flow/settings.tcl tools/tools.mk

$(BUILD)/final.sums: $(BUILD)/route/route.odb FORCE
	$(call input_sums,$(FINAL_INPUTS),$(LAYOUT_VERSION),$(BUILD)/final.def)

$(BUILD)/final.def: $(BUILD)/final.sums
	@mkdir -p $(BUILD)/finish
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(BUILD)/finish SGT_ROUTE_DB=$(BUILD)/route/route.odb \
	    $(call layout,flow/finish.tcl) > $(BUILD)/finish/log.txt 2>&1,$(BUILD)/finish)
	cp $(BUILD)/finish/final.def $@

final: $(BUILD)/final.def

# The GDS is streamed with the kit's cell layouts as instances; the SRAMs stay empty, as black boxes.
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds_merge.py
	@mkdir -p $(BUILD)/gds
	$(call timed,klayout -zz -r flow/gds_merge.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ \
	    > $(BUILD)/gds/log.txt 2>&1,$(BUILD)/gds)

gds: $(BUILD)/final.gds

# ===============================================================
# Late-kit ECO
# ===============================================================
# The frozen routed database is read as it stands, and every ECO result goes to build/eco. The replacement plan
# comes from the late kit's banned list and resize table; the edit replaces the banned cells and places the
# changed ones; the route stage repairs and routes on the late wire values; fill and GDS are the frozen flow's.
ECO         := build/eco
ECO_LATE    := $(LATE)/banned.tsv $(LATE)/resize.tsv $(LATE)/rcx_late.rules $(LATE)/layer_rc.tcl
ECO_COMMON  := flow/common.tcl flow/corners.tcl flow/settings.tcl flow/eco_settings.tcl constraints/sgt_func.sdc tools/tools.mk

$(ECO)/plan.tcl: $(LATE)/resize.tsv flow/eco_plan.py
	@mkdir -p $(@D)
	python3 flow/eco_plan.py --banned $(LATE)/banned.tsv --resize $(LATE)/resize.tsv --tcl $@

ECO_EDIT_INPUTS := $(ECO)/plan.tcl $(ECO_LATE) $(BUILD)/finish/final.odb flow/eco_edit.tcl flow/sram_taps.tcl $(ECO_COMMON)

$(ECO)/edit.sums: $(ECO)/plan.tcl $(BUILD)/final.def FORCE
	$(call input_sums,$(ECO_EDIT_INPUTS),$(LAYOUT_VERSION),$(ECO)/edit/edit.odb)

$(ECO)/edit/edit.odb: $(ECO)/edit.sums
	@mkdir -p $(@D)
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(@D) SGT_FROZEN_DB=$(BUILD)/finish/final.odb \
	    SGT_SDC=constraints/sgt_func.sdc SGT_ECO_PLAN=$(ECO)/plan.tcl SGT_LATE_RC=$(LATE)/layer_rc.tcl SGT_LATE_RULES=$(LATE)/rcx_late.rules \
	    $(call layout,flow/eco_edit.tcl) > $(@D)/log.txt 2>&1,$(@D))

# Rule that holds frozen cells in place: unbanned holds every unbanned cell, frozen only those that keep their
# master, as in release 1.1.
ECO_KEEP ?= frozen

ECO_ROUTE_INPUTS := $(ECO)/edit/edit.odb $(ECO_LATE) flow/eco_route.tcl flow/eco_keep_$(ECO_KEEP).tcl flow/eco_skew.tcl \
                    flow/sram_taps.tcl $(ECO_COMMON) tools/eco.mk $(LAYOUT_ROUTED_REPAIR)

$(ECO)/route.sums: $(ECO)/edit/edit.odb FORCE
	$(call input_sums,$(ECO_ROUTE_INPUTS),$(LAYOUT_VERSION) keep=$(ECO_KEEP),$(ECO)/route/route.odb)

$(ECO)/route/route.odb: $(ECO)/route.sums
	@mkdir -p $(@D)
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(@D) SGT_EDIT_DB=$(ECO)/edit/edit.odb \
	    SGT_SDC=constraints/sgt_func.sdc SGT_LATE_RC=$(LATE)/layer_rc.tcl SGT_LATE_RULES=$(LATE)/rcx_late.rules \
	    SGT_BANNED=$(LATE)/banned.tsv SGT_ECO_KEEP=$(ECO_KEEP) SGT_FROZEN_CELLS=$(ECO)/edit/frozen_cells.tsv SGT_KEEP_PLACES='$(LAYOUT_KEEP_PLACES)' \
	    SGT_REPAIR_PRICE='$(LAYOUT_REPAIR_PRICE)' SGT_ROUTED_REPAIR=$(LAYOUT_ROUTED_REPAIR) \
	    $(call layout,flow/eco_route.tcl) > $(@D)/log.txt 2>&1,$(@D))

$(ECO)/final.sums: $(ECO)/route/route.odb FORCE
	$(call input_sums,$(ECO)/route/route.odb flow/finish.tcl flow/common.tcl flow/settings.tcl tools/tools.mk,$(LAYOUT_VERSION),$(ECO)/final.def)

$(ECO)/final.def: $(ECO)/final.sums
	@mkdir -p $(ECO)/finish
	$(call timed,SGT_THREADS=$(THREADS) SGT_KIT_DIR=$(KIT) SGT_STAGE_DIR=$(ECO)/finish SGT_ROUTE_DB=$(ECO)/route/route.odb \
	    $(call layout,flow/finish.tcl) > $(ECO)/finish/log.txt 2>&1,$(ECO)/finish)
	cp $(ECO)/finish/final.def $@

$(ECO)/final.gds: $(ECO)/final.def flow/gds_merge.py
	@mkdir -p $(ECO)/gds
	$(call timed,klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO)/final.def -rd gds_file=$@ \
	    > $(ECO)/gds/log.txt 2>&1,$(ECO)/gds)

.PHONY: eco eco-route eco-final check-eco-route eco-equivalence ci-eco
eco: $(ECO)/final.gds
eco-route: $(ECO)/route/route.odb
eco-final: $(ECO)/final.def

# The ECO through fill, timed, and held to the route checks; CI runs it after the frozen flow.
ci-eco:
	@start=$$(date +%s); $(MAKE) --no-print-directory eco-final; status=$$?; \
	    echo "ECO through fill: $$(( $$(date +%s) - start )) s"; exit $$status
	$(MAKE) --no-print-directory check-eco-route

# The ECO's routed stage held to the route checks of the frozen flow.
check-eco-route: $(ECO)/route/route.odb
	python3 scripts/check_route.py --stage $(ECO)/route --pending signoff/pending --level sgt_eco \
	    --unmatched '$(SDC_UNMATCHED)'

# The ECO netlist proved equal to the RTL through the frozen synthesized netlist, with scan held off.
eco-equivalence: $(ECO)/final.def
	$(MAKE) --no-print-directory equivalence EQ_DEF=$(ECO)/final.def EQ_DIR=$(ECO)/eq

# ===============================================================
# Picture and checks
# ===============================================================
doc/figures/placed.png: $(BUILD)/placed.def flow/picture.tcl
	SGT_DEF=$(BUILD)/placed.def SGT_IMAGE=$@ $(call picture,flow/picture.tcl) > $(BUILD)/place/picture.log 2>&1

picture: doc/figures/placed.png

# Routed pictures drawn from the DEF: macros, cells and the M2 to M4 wiring, with the supply and the upper
# signal layers left out.
doc/figures/routed.png: $(BUILD)/final.def flow/picture_layout.py
	klayout -zz -r flow/picture_layout.py -rd def_file=$(BUILD)/final.def -rd image=$@ > $(BUILD)/finish/picture.log 2>&1

doc/figures/routed_eco.png: $(ECO)/final.def flow/picture_layout.py
	klayout -zz -r flow/picture_layout.py -rd def_file=$(ECO)/final.def -rd image=$@ > $(ECO)/finish/picture.log 2>&1

picture-routed: doc/figures/routed.png doc/figures/routed_eco.png

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --netlist $(BUILD)/synth.v --settings flow/settings.tcl \
	    --pending signoff/pending

# The check must fail on a placed design with one pin moved to the wrong side.
check-floorplan-fault: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/check
	python3 tests/floorplan/move_pin.py $(BUILD)/placed.def $(BUILD)/check/moved_pin.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/check/moved_pin.def --netlist $(BUILD)/synth.v \
	    --settings flow/settings.tcl > $(BUILD)/check/moved_pin.txt
	grep -q "^MISS pins" $(BUILD)/check/moved_pin.txt

ci-flow: place check-floorplan check-floorplan-fault

# The flow through detailed routing, held to the route checks; misses that signoff/pending lists are allowed.
ci-route:
	@start=$$(date +%s); $(MAKE) --no-print-directory route; status=$$?; \
	    echo "flow through detailed routing: $$(( $$(date +%s) - start )) s"; exit $$status
	python3 scripts/check_route.py --stage $(BUILD)/route --pending signoff/pending --unmatched '$(SDC_UNMATCHED)'

# The route check must fail on a routed stage with a router violation, an unrouted net, a failing slack and an
# SRAM clock lead outside its window. It reads no pending list here, so that a listed item cannot hide a fault.
ci-route-fault: $(BUILD)/route/route.odb
	rm -rf $(BUILD)/check/route
	mkdir -p $(BUILD)/check/route
	python3 tests/route/spoil_stage.py $(BUILD)/route $(BUILD)/check/route
	! python3 scripts/check_route.py --stage $(BUILD)/check/route --pending /dev/null \
	    --unmatched '$(SDC_UNMATCHED)' > $(BUILD)/check/route/check.txt
	grep -q "^MISS drc" $(BUILD)/check/route/check.txt
	grep -q "^MISS unrouted" $(BUILD)/check/route/check.txt
	grep -q "^MISS slack" $(BUILD)/check/route/check.txt
	grep -q "^MISS sram_leads" $(BUILD)/check/route/check.txt

# ===============================================================
# ECO check
# ===============================================================
# The ECO layout against the frozen one. Both are read as they stand, so the check builds neither, and a
# missing layout or banned-cell list fails it.
ECO_CHECK_DEF    ?= build/eco/final.def
ECO_CHECK_BANNED ?= build/late/banned.tsv
ECO_CHECK_DIR    := build/eco-check

.PHONY: check-eco check-eco-fault

check-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_eco.py --frozen $(BUILD)/final.def --eco $(ECO_CHECK_DEF) --banned $(ECO_CHECK_BANNED) \
	    --pending signoff/pending | tee $(ECO_CHECK_DIR)/check.txt; exit $${PIPESTATUS[0]}

# The check must fail on each spoiled copy of the ECO layout with the miss planted in it: a banned cell left
# in, a macro moved by one site, a pin moved by one site, every tenth logic cell moved by one site, and every
# tenth logic cell in another flavour and moved by one site, which only the unbanned reading counts. The pending
# list is left out, so that no miss stands open.
check-eco-fault:
	rm -rf $(ECO_CHECK_DIR)/fault
	mkdir -p $(ECO_CHECK_DIR)/fault
	python3 tests/eco/spoil_def.py $(ECO_CHECK_DEF) $(ECO_CHECK_BANNED) $(ECO_CHECK_DIR)/fault
	@for fault in banned macros pins moved_share moved_share_unbanned; do \
	    result=$(ECO_CHECK_DIR)/fault/$$fault.txt; \
	    python3 scripts/check_eco.py --frozen $(BUILD)/final.def --eco $(ECO_CHECK_DIR)/fault/$$fault.def \
	        --banned $(ECO_CHECK_BANNED) --pending /dev/null > $$result && { echo "$$fault: the check passed"; exit 1; }; \
	    grep "^MISS $$fault:" $$result || { echo "$$fault: no MISS $$fault line"; exit 1; }; \
	done
	rm -f $(ECO_CHECK_DIR)/fault/*.def

# ===============================================================
# Hand-off views
# ===============================================================
# The views that chip integration receives, written from the ECO's routed database. Every input is a
# variable, so that the views of another database come from naming its files on the command line, which
# then stand as the prerequisites in place of the ECO's.
.PHONY: handoff views check-pins check-pins-fault check-model check-model-fault

HANDOFF         := build/handoff
HANDOFF_ODB     ?= $(ECO)/finish/final.odb
HANDOFF_DEF     ?= $(ECO)/final.def
HANDOFF_GDS     ?= $(ECO)/final.gds
HANDOFF_RULES   ?= $(LATE)/rcx_late.rules
HANDOFF_PLAN    ?= $(BUILD)/floorplan/plan.json
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_COMMON  := flow/common.tcl flow/settings.tcl tools/tools.mk

HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/,sgt_top.v sgt_top_physical.v sgt_top.lef sgt_top_SS.spef)
HANDOFF_VIEWS  := $(HANDOFF_LAYOUT) $(addprefix $(HANDOFF)/,sgt_top.gds sgt_top.pins sgt_func.sdc sgt_shift.sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sgt_top_$(corner).lib $(HANDOFF)/sgt_top_$(corner).spef)

# Files that a stage writes beside its target.
$(ECO)/finish/final.odb: $(ECO)/final.def ;
$(BUILD)/floorplan/plan.json: $(BUILD)/floorplan/floorplan.odb ;
$(LATE)/rcx_late.rules: $(LATE)/resize.tsv ;

$(HANDOFF)/sgt_top.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sgt_func.sdc $(HANDOFF)/sgt_shift.sdc: $(HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sgt_top.pins: $(HANDOFF_PLAN) flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py $(HANDOFF_PLAN) $@

# Netlists, abstract and the extraction on the late rules, in one session. The abstract and the models are
# committed, so each names the script that wrote it in place of the layout tool's stamp.
$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_RULES) flow/handoff_views.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	SGT_THREADS=$(HANDOFF_THREADS) SGT_FINAL_DB=$(HANDOFF_ODB) SGT_LATE_RULES=$(HANDOFF_RULES) SGT_HANDOFF_DIR=$(HANDOFF) \
	    SGT_SPEF=$(HANDOFF)/sgt_top_SS.spef $(call layout,flow/handoff_views.tcl) > $(HANDOFF_WORK)/views.txt 2>&1 \
	    || { rm -f $(HANDOFF_LAYOUT); exit 1; }
	sed -i '1s|^# generated-by: .*|# sgt_top abstract, written by flow/handoff_views.tcl|' $(HANDOFF)/sgt_top.lef
	head -1 $(HANDOFF)/sgt_top.lef | grep -q 'written by flow/' || { rm -f $(HANDOFF_LAYOUT); exit 1; }

# The kit has one set of extraction rules, so the three corners share one extraction.
$(HANDOFF)/sgt_top_TT.spef $(HANDOFF)/sgt_top_FF.spef: $(HANDOFF)/sgt_top_SS.spef
	cp $< $@

# The driving cells leave the model's SDC, because their delay would enter every arc of the model.
$(HANDOFF_WORK)/sgt_func_model.sdc: constraints/sgt_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# A session for each corner: with several corners loaded, the fast model takes the slow clock to output.
$(HANDOFF)/sgt_top_%.lib: $(HANDOFF)/sgt_top_%.spef $(HANDOFF_ODB) $(HANDOFF_WORK)/sgt_func_model.sdc flow/handoff_model.tcl \
                          flow/corner_libs.tcl $(HANDOFF_COMMON)
	SGT_THREADS=$(HANDOFF_THREADS) SGT_CORNER=$* SGT_FINAL_DB=$(HANDOFF_ODB) SGT_SDC=$(HANDOFF_WORK)/sgt_func_model.sdc \
	    SGT_SPEF=$< SGT_LIBERTY=$@ $(call layout,flow/handoff_model.tcl) > $(HANDOFF_WORK)/model_$*.txt 2>&1 \
	    || { rm -f $@; exit 1; }
	sed -i '1s|^/\* generated-by: .*|/* sgt_top timing model at $*, written by flow/handoff_model.tcl */|' $@
	head -1 $@ | grep -q 'written by flow/' || { rm -f $@; exit 1; }

handoff: $(HANDOFF_VIEWS)

# The committed copies of the abstract, the models and the pin order, which sign-off holds to the rebuilt ones.
views: $(addprefix $(HANDOFF)/,sgt_top.lef sgt_top_SS.lib sgt_top_TT.lib sgt_top_FF.lib sgt_top.pins)
	cp $^ views/

# ===============================================================
# Pin order check
# ===============================================================
# The hand-off DEF and abstract against the pin order file: edge, order along the edge and layer of every
# signal pin, and the abstract's supply pins against the DEF's straps.
PINS_DEF ?= $(HANDOFF_DEF)
PINS_LEF ?= $(HANDOFF)/sgt_top.lef
PINS_DIR := build/pins-check

check-pins: $(HANDOFF)/sgt_top.pins $(PINS_DEF) $(PINS_LEF)
	@mkdir -p $(PINS_DIR)
	python3 scripts/check_pins.py --pins $(HANDOFF)/sgt_top.pins --def $(PINS_DEF) --lef $(PINS_LEF) \
	    | tee $(PINS_DIR)/check.txt; exit $${PIPESTATUS[0]}

# The check must fail on copies with two neighbouring pins swapped, and on an abstract without its VSS pin.
check-pins-fault: $(HANDOFF)/sgt_top.pins $(PINS_DEF) $(PINS_LEF)
	rm -rf $(PINS_DIR)/fault
	mkdir -p $(PINS_DIR)/fault
	python3 tests/handoff/swap_pins.py $(PINS_DEF) $(PINS_LEF) $(PINS_DIR)/fault/swapped.def $(PINS_DIR)/fault/swapped.lef
	! python3 scripts/check_pins.py --pins $(HANDOFF)/sgt_top.pins --def $(PINS_DIR)/fault/swapped.def \
	    --lef $(PINS_DIR)/fault/swapped.lef > $(PINS_DIR)/fault/check.txt
	grep "^MISS def.pins: .*mf_data\[0\] north/2/M5 for north/1/M5" $(PINS_DIR)/fault/check.txt
	grep "^MISS lef.pins: .*mf_data\[1\] north/1/M5 for north/2/M5" $(PINS_DIR)/fault/check.txt
	grep "^MISS lef.supply: .*no VSS pin" $(PINS_DIR)/fault/check.txt
	rm -f $(PINS_DIR)/fault/swapped.def

# ===============================================================
# Timing model check
# ===============================================================
# Each corner's model against the full design timed at that corner on the same extraction. The margin is
# derived in the hand-off notes.
MODEL_CHECK     := build/liberty-check
MODEL_CORNERS   := SS FF
MODEL_MARGIN_PS := 4

$(MODEL_CHECK)/reports_%.txt: $(HANDOFF)/sgt_top_%.spef $(HANDOFF_ODB) constraints/sgt_func.sdc flow/model_check.tcl \
                              flow/corner_libs.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D)
	SGT_THREADS=$(HANDOFF_THREADS) SGT_CORNER=$* SGT_FINAL_DB=$(HANDOFF_ODB) SGT_SPEF=$< SGT_SDC=constraints/sgt_func.sdc \
	    SGT_STAGE_DIR=$(@D) SGT_REPORTS=$@.new $(call layout,flow/model_check.tcl) > $(@D)/log_$*.txt 2>&1
	mv $@.new $@

MODEL_INPUTS := $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK)/reports_$(corner).txt $(HANDOFF)/sgt_top_$(corner).lib)

check-model: $(MODEL_INPUTS)
	python3 scripts/check_model.py $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(MODEL_CHECK)/reports_$(corner).txt \
	    $(HANDOFF)/sgt_top_$(corner).lib) --sdc constraints/sgt_func.sdc --margin $(MODEL_MARGIN_PS) \
	    | tee $(MODEL_CHECK)/check.txt; exit $${PIPESTATUS[0]}

# The check must fail on a copy of the slow model with the setup arc of mf_data[5] dropped and the late
# clock to output of lf_valid delayed by three times the margin.
check-model-fault: $(MODEL_CHECK)/reports_SS.txt $(HANDOFF)/sgt_top_SS.lib
	rm -rf $(MODEL_CHECK)/fault
	mkdir -p $(MODEL_CHECK)/fault
	python3 tests/handoff/spoil_model.py $(HANDOFF)/sgt_top_SS.lib $(MODEL_CHECK)/fault/sgt_top_SS.lib --margin $(MODEL_MARGIN_PS)
	! python3 scripts/check_model.py --corner SS $(MODEL_CHECK)/reports_SS.txt $(MODEL_CHECK)/fault/sgt_top_SS.lib \
	    --sdc constraints/sgt_func.sdc --margin $(MODEL_MARGIN_PS) > $(MODEL_CHECK)/fault/check.txt
	grep "^MISS SS setup mf_data\[5\] rise (clk): in the design, not in the model" $(MODEL_CHECK)/fault/check.txt
	grep "^MISS SS output_max lf_valid rise (clk): model .* difference +" $(MODEL_CHECK)/fault/check.txt

# ===============================================================
# Sign-off
# ===============================================================
# From a clean build folder: the frozen flow to GDS, its whole sign-off run and the project's own checks on the
# same layout, then the late-kit ECO on that layout and its hand-off views, with its own sign-off run and
# checks. Every step runs even after a failure, and the target fails if any did. Each sign-off run takes one
# to two hours and up to 36 GB, so nothing else should run beside it.
SIGNOFF_LOG     := $(dir $(BUILD))signoff.log
ECO_SIGNOFF_LOG := $(dir $(BUILD))signoff_eco.log

signoff: gds
	@status=0; \
	signoff run signoff/sgt.toml -j 4 > $(SIGNOFF_LOG) 2>&1 || status=1; tail -3 $(SIGNOFF_LOG); \
	for check in check-floorplan ci-route equivalence scan-flush ci-xcheck; do \
	    echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	echo "=== eco"; $(MAKE) --no-print-directory eco || { echo "=== eco: FAIL"; status=1; }; \
	echo "=== handoff"; $(MAKE) --no-print-directory handoff || { echo "=== handoff: FAIL"; status=1; }; \
	signoff run signoff/sgt_eco.toml -j 4 > $(ECO_SIGNOFF_LOG) 2>&1 || status=1; tail -3 $(ECO_SIGNOFF_LOG); \
	for check in check-eco check-eco-route eco-equivalence check-pins check-model; do \
	    echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "make signoff: every step passed" || echo "make signoff: some step failed"; exit $$status

clean:
	rm -rf $(KIT) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/check $(BUILD)/*.sums $(BUILD)/synth.v $(BUILD)/placed.def \
	    $(BUILD)/cts $(BUILD)/route $(BUILD)/finish $(BUILD)/gds $(BUILD)/final.def $(BUILD)/final.gds
