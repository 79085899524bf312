# ---------------------------------------------------------------
# Makefile  sgt_top from RTL through placement
# ---------------------------------------------------------------
include tools/tools.mk

SHELL       := /bin/bash
DESIGN_JSON ?= design.json
BUILD       := build/sgt
THREADS     := 8
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-fault ci-flow clean FORCE
all: place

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

$(KIT)/stamp: flow/kit_lefs.py flow/sgt_design.py
	python3 flow/kit_lefs.py $(KIT)
	touch $@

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
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(wildcard $(KIT)/*.lef) flow/floorplan.py flow/sgt_design.py flow/floorplan.tcl flow/pdn.tcl \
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
# Picture and checks
# ===============================================================
doc/figures/placed.png: $(BUILD)/placed.def flow/picture.tcl
	SGT_DEF=$(BUILD)/placed.def SGT_IMAGE=$@ $(call picture,flow/picture.tcl) > $(BUILD)/place/picture.log 2>&1

picture: doc/figures/placed.png

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --netlist $(BUILD)/synth.v --settings flow/settings.tcl

# The check must fail on a placed design with one pin moved to the wrong side.
check-floorplan-fault: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/check
	python3 tests/floorplan/move_pin.py $(BUILD)/placed.def $(BUILD)/check/moved_pin.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/check/moved_pin.def --netlist $(BUILD)/synth.v \
	    --settings flow/settings.tcl > $(BUILD)/check/moved_pin.txt
	grep -q "^MISS pins" $(BUILD)/check/moved_pin.txt

ci-flow: place check-floorplan check-floorplan-fault

clean:
	rm -rf $(KIT) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/check $(BUILD)/*.sums $(BUILD)/synth.v $(BUILD)/placed.def
