# saat_slice implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD ?= build
THREADS ?= 4
VT_LIST ?= LVT RVT
SLVT_CAP_PCT ?= 32
CORE_PERIOD_PS ?= 937

PLATFORM_DIR := $(BUILD)/platform
RUN_DIR := $(BUILD)/saat_slice
LOG_DIR := $(RUN_DIR)/logs
TOP = $(shell tclsh flow/design_files.tcl $(DESIGN_JSON) top)
RTL_FILES = $(shell tclsh flow/design_files.tcl $(DESIGN_JSON) files)
STAMP := flow/stamp.sh

FUNC_SDC := constraints/func/clocks.sdc constraints/environment.sdc constraints/func/ports.sdc constraints/func/resets.sdc constraints/crossings.sdc
SHIFT_SDC := constraints/shift/clocks.sdc constraints/environment.sdc constraints/shift/ports.sdc constraints/crossings.sdc

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
export FLOW_HOME PLATFORM_DIR RUN_DIR THREADS SLVT_CAP_PCT
export TOP_NAME = $(TOP)
export FUNC_SDC

.PHONY: all platform synth floorplan pdn place check ci clean-run FORCE
all: place

# Platform set-up
platform: $(PLATFORM_DIR)/platform.tcl

$(PLATFORM_DIR)/platform.sha: FORCE
	@$(STAMP) $@ "$(VT_LIST)" flow/platform.tcl flow/dont_use.txt

$(PLATFORM_DIR)/platform.tcl: $(PLATFORM_DIR)/platform.sha
	tclsh flow/platform.tcl $(PLATFORM_DIR) "$(VT_LIST)" flow/dont_use.txt

flow/layer_rc.tcl: flow/make_layer_rc.tcl
	tclsh flow/make_layer_rc.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl $@

# Synthesis
synth: $(RUN_DIR)/1_synth.v

$(RUN_DIR)/synth.sha: FORCE
	@$(STAMP) $@ "$(CORE_PERIOD_PS) $(TOP)" $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_summary.tcl

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/synth.sha $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(LOG_DIR)
	TMPDIR=/tmp TOP=$(TOP) RTL_FILES="$(RTL_FILES)" ABC_CLOCK_PS=$(CORE_PERIOD_PS) \
	  yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	tclsh flow/synth_summary.tcl $(RUN_DIR)/reports/synth_stat.json $(RUN_DIR)/reports/synth_summary.txt $(SLVT_CAP_PCT)

FORCE:

# Floorplan
floorplan: $(RUN_DIR)/2_floorplan.odb

$(RUN_DIR)/floorplan.sha: FORCE
	@$(STAMP) $@ "$(TOP)" flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/layer_rc.tcl $(FUNC_SDC)

$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/floorplan.sha $(RUN_DIR)/1_synth.v
	$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

# Power grid
pdn: $(RUN_DIR)/3_pdn.odb

$(RUN_DIR)/pdn.sha: FORCE
	@$(STAMP) $@ "" flow/common.tcl flow/pdn.tcl

$(RUN_DIR)/3_pdn.odb: $(RUN_DIR)/pdn.sha $(RUN_DIR)/2_floorplan.odb
	$(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

# Placement
place: $(RUN_DIR)/4_place.odb

$(RUN_DIR)/place.sha: FORCE
	@$(STAMP) $@ "" flow/common.tcl flow/place.tcl flow/pins.tcl flow/layer_rc.tcl $(FUNC_SDC)

$(RUN_DIR)/4_place.odb: $(RUN_DIR)/place.sha $(RUN_DIR)/3_pdn.odb
	$(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl

# Placed design check
check: $(RUN_DIR)/4_place.odb
	CHECK_ODB=$< $(OPENROAD) -log $(LOG_DIR)/check_placed.log scripts/check_placed.tcl

# Layout picture of the placed design
# KLayout draws the placed DEF with the kit's LEF abstracts.
IMAGE_DEF := $(RUN_DIR)/4_place.def
IMAGE_LEFS = $(shell echo 'source $(PLATFORM_DIR)/platform.tcl; puts $$::platform_lef' | tclsh)
.PHONY: image
image: $(RUN_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR) $(RUN_DIR)/reports
	CHECK_ODB=$< IMAGE_DEF=$(IMAGE_DEF) $(OPENROAD) -log $(LOG_DIR)/image_def.log flow/save_image.tcl
	klayout -zz -r flow/save_image.py -rd def=$(IMAGE_DEF) -rd lefs="$(IMAGE_LEFS)" \
	  -rd image=$(RUN_DIR)/reports/4_place.png

# Continuous integration: sources, flow through placement, early sign-off, placed check
SIGNOFF_CONFIG := signoff/saat_slice.toml
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/4_place.odb
	$(MAKE) check

clean-run:
	rm -rf $(RUN_DIR)
