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

.PHONY: all platform synth floorplan pdn place scan check ci clean-run FORCE
.PHONY: cts global_route route final signoff own_checks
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
	@$(STAMP) $@ "$(TOP)" flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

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
	@$(STAMP) $@ "" flow/common.tcl flow/place.tcl flow/pins.tcl flow/mirror.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

$(RUN_DIR)/4_place.odb: $(RUN_DIR)/place.sha $(RUN_DIR)/3_pdn.odb
	$(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl
	MIRROR_INPUT=$(RUN_DIR)/4_place_legal.odb MIRROR_OUTPUT=$@ $(OPENROAD) -log $(LOG_DIR)/4_place_mirror.log flow/mirror.tcl
	rm -f $(RUN_DIR)/4_place_legal.odb

# Clock tree, on the scan-stitched database
CTS_INPUT ?= 5_scan.odb
TIMED := /usr/bin/time -f "%e s elapsed, %M KB peak"
export CTS_INPUT
cts: $(RUN_DIR)/6_cts.odb

$(RUN_DIR)/cts.sha: FORCE
	@$(STAMP) $@ "$(CTS_INPUT)" flow/common.tcl flow/multi_corner.tcl flow/cts.tcl flow/mirror.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

$(RUN_DIR)/6_cts.odb: $(RUN_DIR)/cts.sha $(RUN_DIR)/$(CTS_INPUT)
	$(TIMED) -o $(LOG_DIR)/6_cts.time $(OPENROAD) -log $(LOG_DIR)/6_cts.log flow/cts.tcl
	MIRROR_INPUT=$(RUN_DIR)/6_cts_legal.odb MIRROR_OUTPUT=$@ $(OPENROAD) -log $(LOG_DIR)/6_cts_mirror.log flow/mirror.tcl
	rm -f $(RUN_DIR)/6_cts_legal.odb

# Global route, with repair and fill
global_route: $(RUN_DIR)/7_global_route.odb

$(RUN_DIR)/global_route.sha: FORCE
	@$(STAMP) $@ "" flow/common.tcl flow/multi_corner.tcl flow/global_route.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

$(RUN_DIR)/7_global_route.odb: $(RUN_DIR)/global_route.sha $(RUN_DIR)/6_cts.odb
	$(TIMED) -o $(LOG_DIR)/7_global_route.time $(OPENROAD) -log $(LOG_DIR)/7_global_route.log flow/global_route.tcl

# Detailed route
ROUTE_THREADS ?= 8
route: $(RUN_DIR)/8_route.odb

$(RUN_DIR)/route.sha: FORCE
	@$(STAMP) $@ "$(ROUTE_THREADS)" flow/common.tcl flow/multi_corner.tcl flow/route.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

$(RUN_DIR)/8_route.odb: $(RUN_DIR)/route.sha $(RUN_DIR)/7_global_route.odb
	THREADS=$(ROUTE_THREADS) $(TIMED) -o $(LOG_DIR)/8_route.time \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(LOG_DIR)/8_route.log flow/route.tcl

# ECO round on the routed database
# The routed database is extracted in the stage. Only the nets that the
# repair changes are rerouted, with every other net held as it was. When no
# endpoint is below the margins, the stage copies its input. The setup
# margin is the routed stage's (doc/margins.rst).
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS ?= 5
export ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS
.PHONY: eco eco-check eco-check-bad
eco: $(RUN_DIR)/8_eco.odb

$(RUN_DIR)/eco.sha: FORCE
	@$(STAMP) $@ "$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS)" \
	  flow/common.tcl flow/multi_corner.tcl flow/eco.tcl flow/eco_sites.tcl flow/eco_route.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

$(RUN_DIR)/8_eco.odb: $(RUN_DIR)/eco.sha $(RUN_DIR)/8_route.odb
	@mkdir -p $(LOG_DIR)
	$(TIMED) -o $(LOG_DIR)/8_eco.time $(OPENROAD) -log $(LOG_DIR)/8_eco.log flow/eco.tcl

# ECO wire check against the routed database
OWN_CHECKS += eco-check
eco-check: $(RUN_DIR)/8_eco.odb
	CHECK_INPUT=$(RUN_DIR)/8_route.odb CHECK_OUTPUT=$< CHECK_DRC=$(RUN_DIR)/reports/eco_route_drc.rpt \
	  CHECK_REPORT=$(RUN_DIR)/reports/eco_wires.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_eco_wires.log scripts/check_eco_wires.tcl

# The check is seen to fail on an extra jog in one clock net and on a router marker
eco-check-bad: $(RUN_DIR)/8_eco.odb
	CASE_INPUT=$< CASE_OUTPUT=$(RUN_DIR)/8_eco_bad_jog.odb \
	  $(OPENROAD) -log $(LOG_DIR)/eco_bad_jog.log tests/cases/eco/extra_clock_jog.tcl
	! CHECK_INPUT=$(RUN_DIR)/8_route.odb CHECK_OUTPUT=$(RUN_DIR)/8_eco_bad_jog.odb \
	  CHECK_DRC=$(RUN_DIR)/reports/eco_route_drc.rpt CHECK_REPORT=$(RUN_DIR)/reports/eco_wires_bad_jog.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_eco_wires_bad_jog.log scripts/check_eco_wires.tcl
	grep -q '^changed but not touched: ' $(RUN_DIR)/reports/eco_wires_bad_jog.txt
	! CHECK_INPUT=$(RUN_DIR)/8_route.odb CHECK_OUTPUT=$< CHECK_DRC=tests/cases/eco/route_drc_one_marker.rpt \
	  CHECK_REPORT=$(RUN_DIR)/reports/eco_wires_bad_marker.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_eco_wires_bad_marker.log scripts/check_eco_wires.tcl
	grep -q '^router markers  *1$$' $(RUN_DIR)/reports/eco_wires_bad_marker.txt
	rm -f $(RUN_DIR)/8_eco_bad_jog.odb

# Final views: database, DEF, netlist, SPEF and GDS
# FINAL_INPUT is the ECO stage's output, or the routed database with
# FINAL_INPUT=8_route.odb.
FINAL_INPUT ?= 8_eco.odb
export FINAL_INPUT
FINAL_VIEWS := $(RUN_DIR)/9_final.odb $(RUN_DIR)/9_final.def $(RUN_DIR)/9_final.v
final: $(RUN_DIR)/9_final.gds

$(RUN_DIR)/final.sha: FORCE
	@$(STAMP) $@ "$(FINAL_INPUT)" flow/common.tcl flow/multi_corner.tcl flow/finish.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

$(RUN_DIR)/9_final.odb: $(RUN_DIR)/final.sha $(RUN_DIR)/$(FINAL_INPUT)
	$(TIMED) -o $(LOG_DIR)/9_final.time $(OPENROAD) -log $(LOG_DIR)/9_final.log flow/finish.tcl

# Stream with the platform's layer map, cells kept as instances
# The fakeram macros have no layout in the kit and stay black boxes.
PLATFORM_LEFS = $(shell echo 'source $(PLATFORM_DIR)/platform.tcl; puts $$::platform_lef' | tclsh)
GDS_CELLS = $(foreach vt,$(shell echo 'source $(PLATFORM_DIR)/platform.tcl; puts $$::platform_vt_list' | tclsh),\
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
$(RUN_DIR)/stream.sha: FORCE
	@$(STAMP) $@ "" flow/stream_gds.py

$(RUN_DIR)/9_final.gds: $(RUN_DIR)/stream.sha $(RUN_DIR)/9_final.odb
	$(TIMED) -o $(LOG_DIR)/9_stream.time klayout -zz -r flow/stream_gds.py \
	  -rd def_file=$(RUN_DIR)/9_final.def -rd lefs="$(PLATFORM_LEFS)" -rd gds_in="$(GDS_CELLS)" \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top=$(TOP) -rd allow_empty='fakeram.*' \
	  -rd out=$@ 2>&1 | tee $(LOG_DIR)/9_stream.log

# Hand-off views
# The views folder holds the layout, LEF abstract, netlist, a timing model and
# SPEF for each corner, and the SDC of each mode. Each corner and each mode is
# written in an OpenROAD session of its own, and 'make views' checks the views
# against each other and the final database.
VIEW_DIR := $(RUN_DIR)/views
MODEL_DIR := $(RUN_DIR)/models
VIEW_LIBS = $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_ff.lib
VIEW_MODELS = $(MODEL_DIR)/$(TOP)_ss.lib $(MODEL_DIR)/$(TOP)_ff.lib
VIEW_SDCS = $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc
VIEWS = $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_LIBS) \
  $(VIEW_DIR)/$(TOP)_ss.spef $(VIEW_DIR)/$(TOP)_ff.spef $(VIEW_SDCS)
VIEW_CHECK = CHECK_ODB=$(RUN_DIR)/9_final.odb CHECK_LEF=$(VIEW_DIR)/$(TOP).lef \
  CHECK_LIB="$(VIEW_LIBS)" CHECK_MODEL="$(VIEW_MODELS)" CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v CHECK_SDC="$(VIEW_SDCS)"
export SHIFT_SDC
.PHONY: views views-faults
views: $(VIEWS) $(VIEW_MODELS)
	@mkdir -p $(LOG_DIR)
	$(VIEW_CHECK) CHECK_REPORT=$(RUN_DIR)/reports/views_check.txt \
	  $(TIMED) -o $(LOG_DIR)/views_check.time $(OPENROAD) -log $(LOG_DIR)/views_check.log scripts/check_views.tcl

$(RUN_DIR)/views.sha: FORCE
	@$(STAMP) $@ "" flow/common.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(RUN_DIR)/9_final_%.spef: $(RUN_DIR)/9_final.odb ;
$(RUN_DIR)/9_final.v: $(RUN_DIR)/9_final.odb ;

# Link the flow's layout, netlist and parasitics
# Hard links keep one copy of the large files on disk.
$(VIEW_DIR)/$(TOP).gds: $(RUN_DIR)/9_final.gds
	@mkdir -p $(VIEW_DIR)
	ln -f $< $@

$(VIEW_DIR)/$(TOP).v: $(RUN_DIR)/9_final.v
	@mkdir -p $(VIEW_DIR)
	ln -f $< $@

$(VIEW_DIR)/$(TOP)_%.spef: $(RUN_DIR)/9_final_%.spef
	@mkdir -p $(VIEW_DIR)
	ln -f $< $@

$(VIEW_DIR)/$(TOP).lef: $(RUN_DIR)/views.sha $(RUN_DIR)/9_final.odb
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER= VIEW_MODE= $(TIMED) -o $(LOG_DIR)/views_lef.time $(OPENROAD) -log $(LOG_DIR)/views_lef.log flow/views.tcl

# Write the timing model, then give it pg_pin supplies
$(MODEL_DIR)/$(TOP)_%.lib: $(RUN_DIR)/views.sha $(RUN_DIR)/9_final.odb $(RUN_DIR)/9_final_%.spef
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER=$* VIEW_MODE= $(TIMED) -o $(LOG_DIR)/views_$*.time $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

$(RUN_DIR)/pg_pins.sha: FORCE
	@$(STAMP) $@ "" flow/liberty_pg_pins.py

$(VIEW_DIR)/$(TOP)_%.lib: $(MODEL_DIR)/$(TOP)_%.lib $(RUN_DIR)/pg_pins.sha
	python3 flow/liberty_pg_pins.py $< $@ | tee $(LOG_DIR)/views_$*_pg_pins.log

$(VIEW_DIR)/$(TOP)_%.sdc: $(RUN_DIR)/views.sha $(RUN_DIR)/9_final.odb $(RUN_DIR)/9_final_ss.spef $(RUN_DIR)/9_final_ff.spef
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER= VIEW_MODE=$* $(TIMED) -o $(LOG_DIR)/views_$*.time $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

# The view check is seen to fail on broken copies of the views
views-faults: $(VIEWS) $(VIEW_MODELS)
	RUN_DIR=$(RUN_DIR) VIEW_DIR=$(VIEW_DIR) MODEL_DIR=$(MODEL_DIR) THREADS=$(THREADS) tests/views/run_check_faults.sh

# Sign-off
# OWN_CHECKS lists the project's own make targets that run after the build,
# each on the final views.
OWN_CHECKS ?=
# Own checks are called through a copy of MAKE, so that 'make -n signoff' stays a dry run.
OWN_MAKE := $(MAKE)
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff/saat_slice
# The block's sign-off and own checks run beside the ECO's build, and the
# ECO's sign-off starts once the block's has recorded its figures. The ECO's
# own checks start with its final views. Each step leaves its exit status in
# SIGNOFF_STATUS.
SIGNOFF_STATUS := $(BUILD)/signoff/status
.PHONY: signoff-block signoff-block-checks signoff-eco1 signoff-eco1-checks
signoff:
	@mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/*
	-$(MAKE) -j3 -k signoff-block-checks signoff-eco1 signoff-eco1-checks
	@status=0; \
	for step in block block-checks eco1 eco1-checks; do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = 0 ]; then echo "signoff: $$step passed"; \
	  else echo "signoff: $$step FAILED"; status=1; fi; \
	done; \
	exit $$status

signoff-block: $(RUN_DIR)/9_final.gds
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(LOG_DIR)/signoff.log; \
	echo $$? > $(SIGNOFF_STATUS)/block

signoff-block-checks: signoff-block
	status=0; for check in $(OWN_CHECKS); do $(OWN_MAKE) $$check || status=1; done; \
	echo $$status > $(SIGNOFF_STATUS)/block-checks

signoff-eco1: eco1-final eco1-frozen signoff-block
	signoff run $(ECO1_CONFIG) --out $(BUILD)/signoff/$(ECO1) -j $(SIGNOFF_JOBS) --record 2>&1 \
	  | tee $(ECO1_DIR)/logs/signoff.log; \
	echo $$? > $(SIGNOFF_STATUS)/eco1

signoff-eco1-checks: eco1-final
	status=0; for check in $(ECO1_CHECKS); do $(OWN_MAKE) $$check || status=1; done; \
	echo $$status > $(SIGNOFF_STATUS)/eco1-checks

# Scan chains
# The stitched database is kept only if its chains pass the scan check.
scan: $(RUN_DIR)/5_scan.odb

$(RUN_DIR)/scan.sha: FORCE
	@$(STAMP) $@ "" flow/common.tcl flow/scan_stitch.tcl flow/layer_rc_fitted.tcl scripts/check_scan.tcl $(FUNC_SDC)

$(RUN_DIR)/5_scan.odb: $(RUN_DIR)/scan.sha $(RUN_DIR)/4_place.odb
	$(OPENROAD) -log $(LOG_DIR)/5_scan.log flow/scan_stitch.tcl
	CHECK_ODB=$@ $(OPENROAD) -log $(LOG_DIR)/5_scan_check.log scripts/check_scan.tcl

# Scan check and shift simulation of any database (SCAN_ODB), and the check's own fault cases
SCAN_ODB ?= $(RUN_DIR)/5_scan.odb
.PHONY: scan-check scan-sim scan-faults
scan-check: $(SCAN_ODB)
	CHECK_ODB=$(SCAN_ODB) $(OPENROAD) -log $(LOG_DIR)/check_scan.log scripts/check_scan.tcl

scan-sim: $(SCAN_ODB)
	scripts/scan_shift_sim.sh $(SCAN_ODB)

scan-faults: $(RUN_DIR)/5_scan.odb $(RUN_DIR)/4_place.odb
	tests/scan/run_check_faults.sh $(RUN_DIR)/5_scan.odb $(RUN_DIR)/4_place.odb

# Scan check and shift simulation of the final database at sign-off
.PHONY: scan-check-final scan-sim-final
OWN_CHECKS += scan-check-final scan-sim-final
scan-check-final:
	$(MAKE) scan-check SCAN_ODB=$(RUN_DIR)/9_final.odb

scan-sim-final:
	$(MAKE) scan-sim SCAN_ODB=$(RUN_DIR)/9_final.odb

# Four-state reset simulation, SLVT share and stage margin at sign-off
.PHONY: xstate xstate-final slvt-final stage-margin
OWN_CHECKS += xstate xstate-final slvt-final stage-margin views
xstate:
	XSTATE_WORK=$(BUILD)/xstate scripts/xstate_sim.sh

xstate-final: $(RUN_DIR)/9_final.v
	XSTATE_WORK=$(BUILD)/xstate_final scripts/xstate_sim.sh $<

slvt-final: $(RUN_DIR)/9_final.odb
	CHECK_ODB=$< $(OPENROAD) -log $(LOG_DIR)/check_slvt.log scripts/check_slvt.tcl

stage-margin:
	python3 scripts/check_stage_margin.py $(RUN_DIR)/reports/cts_summary.txt $(SIGNOFF_OUT)/report.json

# Stage costs of a signed-off build, and the margin check on its own cases
.PHONY: stage-costs stage-margin-cases
stage-costs:
	python3 scripts/stage_costs.py $(BUILD) --work $(BUILD)/stage_costs

stage-margin-cases:
	tests/cases/margins/run_cases.sh

# Clock insertion delay and skew of the final layout, one corner per session
.PHONY: clock-report clock-report-bad
OWN_CHECKS += clock-report
clock-report: $(RUN_DIR)/9_final.odb $(RUN_DIR)/9_final_ss.spef $(RUN_DIR)/9_final_ff.spef
	@mkdir -p $(LOG_DIR) $(RUN_DIR)/reports
	for corner in ss ff; do \
	  CLOCK_ODB=$(RUN_DIR)/9_final.odb CLOCK_SPEF=$(RUN_DIR)/9_final_$$corner.spef CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(RUN_DIR)/reports/clock_$$corner.txt \
	    $(OPENROAD) -log $(LOG_DIR)/clock_$$corner.log scripts/clock_report.tcl || exit 1; \
	done

# The report is seen to fail on a missing SPEF
clock-report-bad: $(RUN_DIR)/9_final.odb
	@mkdir -p $(LOG_DIR)
	! CLOCK_ODB=$(RUN_DIR)/9_final.odb CLOCK_SPEF=$(RUN_DIR)/9_final_tt.spef CLOCK_CORNER=ss \
	  $(OPENROAD) -log $(LOG_DIR)/clock_report_bad.log scripts/clock_report.tcl
	grep -q 'CLOCK_REPORT: FAIL' $(LOG_DIR)/clock_report_bad.log

# Layer RC fit and its correlation check
# The fit is run by hand on a routed run and writes flow/layer_rc_fitted.tcl,
# which is committed. The check compares that file's pre-route estimate with
# the extraction of the final layout. It is phony, so that a failing run keeps
# its report.
RC_ODB ?= $(RUN_DIR)/9_final.odb
RC_SPEF ?= $(RUN_DIR)/9_final_ss.spef
RC_LAYER_RC ?= flow/layer_rc_fitted.tcl
RC_SOURCE ?= $(notdir $(RC_ODB)) and $(notdir $(RC_SPEF))
.PHONY: layer-rc-fit rc-correlation rc-correlation-bad
layer-rc-fit: $(RC_ODB) $(RC_SPEF)
	@mkdir -p $(LOG_DIR)
	RC_ODB=$(RC_ODB) RC_SPEF=$(RC_SPEF) RC_OUTPUT=flow/layer_rc_fitted.tcl RC_SOURCE="$(RC_SOURCE)" TMPDIR=/tmp \
	  $(OPENROAD) -log $(LOG_DIR)/layer_rc_fit.log scripts/fit_layer_rc.tcl

OWN_CHECKS += rc-correlation
rc-correlation: $(RC_ODB) $(RC_SPEF)
	@mkdir -p $(LOG_DIR) $(RUN_DIR)/reports
	RC_ODB=$(RC_ODB) RC_SPEF=$(RC_SPEF) RC_LAYER_RC=$(RC_LAYER_RC) RC_REPORT=$(RUN_DIR)/reports/rc_correlation.txt \
	  $(OPENROAD) -log $(LOG_DIR)/rc_correlation.log scripts/check_rc_correlation.tcl

# The check is seen to fail on a layer file with M4's capacitance 20% high
rc-correlation-bad: $(RC_ODB) $(RC_SPEF)
	! RC_ODB=$(RC_ODB) RC_SPEF=$(RC_SPEF) RC_LAYER_RC=tests/cases/rc/layer_rc_m4_c_high.tcl \
	  RC_REPORT=$(RUN_DIR)/reports/rc_correlation_bad.txt \
	  $(OPENROAD) -log $(LOG_DIR)/rc_correlation_bad.log scripts/check_rc_correlation.tcl
	grep -q '^  M4 off the extraction' $(RUN_DIR)/reports/rc_correlation_bad.txt

# Placed design check, and the check on broken copies of the placed design
.PHONY: check-faults
check: $(RUN_DIR)/4_place.odb
	CHECK_ODB=$< $(OPENROAD) -log $(LOG_DIR)/check_placed.log scripts/check_placed.tcl

check-faults: $(RUN_DIR)/4_place.odb
	tests/placed/run_check_faults.sh $<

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

# Layout picture of the routed design
# KLayout draws M2 to M7 of the final GDS with the platform's layer table.
.PHONY: routed-image
routed-image: $(RUN_DIR)/9_final.gds
	@mkdir -p $(RUN_DIR)/reports
	klayout -zz -r flow/save_routed_image.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd image=$(RUN_DIR)/reports/9_final.png

# Continuous integration: sources, flow through placement, early sign-off, placed check
SIGNOFF_CONFIG := signoff/saat_slice.toml
ECO1_CONFIG := signoff/saat_slice_eco1.toml
ci:
	bash .ci/run

clean-run:
	rm -rf $(RUN_DIR)

# Functional ECO 1 sources
# The patch in eco/ is applied to a copy of the RTL, bench and design.json,
# and the copy's design.json names its files from the project's root.
ECO1 := saat_slice_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/design.json

$(ECO1_DIR)/sources.sha: FORCE
	@$(STAMP) $@ "$(ECO1_SRC)" $(DESIGN_JSON) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCH)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/sources.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --reject-file=- < $(ECO1_PATCH)
	sed -e 's#"\(rtl\|tb\)/#"$(ECO1_SRC)/\1/#' $(DESIGN_JSON) > $@.tmp
	mv $@.tmp $@

# Stage checksums of the block's build and of ECO 1
# Two clean builds of one commit must list the same sums.
STAGE_FILES := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_scan.odb 6_cts.odb 7_global_route.odb \
  8_route.odb 8_eco.odb 9_final.odb 9_final.def 9_final.v 9_final_ss.spef 9_final_ff.spef 9_final.gds
ECO1_STAGE_FILES := 1_synth.v eco1_placed.odb eco1_routed.odb 8_eco1.odb 9_final.odb 9_final.def 9_final.v \
  9_final_ss.spef 9_final_ff.spef 9_final.gds
.PHONY: checksums
checksums:
	@mkdir -p $(RUN_DIR)/reports
	scripts/stage_checksums.sh $(RUN_DIR) $(STAGE_FILES) > $(RUN_DIR)/reports/checksums.txt
	scripts/stage_checksums.sh $(ECO1_DIR) $(ECO1_STAGE_FILES) | sed 's#  #  $(ECO1)/#' >> $(RUN_DIR)/reports/checksums.txt
	cat $(RUN_DIR)/reports/checksums.txt

# Functional ECO 1 on the block's final database
# The patched copy is synthesised with the block's script. The patch is
# built by simulation against the final netlist and applied with every
# existing cell held, then checked by simulation, by an equivalence check cut
# at the registers and by the scan check. Two rounds of the ECO stage follow,
# each repairing only the patch's own cells and nets: the first on placement
# parasitics before it routes the patch, the second on the extraction. The
# final views come from the block's final stage.
ECO1_BASE := $(BUILD)/saat_slice
ECO1_RTL = $(patsubst $(CURDIR)/%,$(ECO1_SRC)/%,$(RTL_FILES))
ECO1_PATCH_ARGS = --platform $(PLATFORM_DIR)/platform.tcl --ignore-output 'scan_out*'
ECO1_MAKE = $(MAKE) RUN_DIR=$(ECO1_DIR) FINAL_INPUT=8_eco1.odb SIGNOFF_OUT=$(BUILD)/signoff/$(ECO1)
.PHONY: eco1 eco1-final
eco1: $(ECO1_DIR)/8_eco1.odb

$(ECO1_DIR)/synth.sha: $(ECO1_SRC)/design.json FORCE
	@$(STAMP) $@ "$(CORE_PERIOD_PS) $(TOP)" $(ECO1_SRC)/design.json $(ECO1_RTL) flow/synth.tcl flow/synth_summary.tcl

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/synth.sha $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(ECO1_DIR)/logs
	TMPDIR=/tmp RUN_DIR=$(ECO1_DIR) TOP=$(TOP) RTL_FILES="$(ECO1_RTL)" ABC_CLOCK_PS=$(CORE_PERIOD_PS) \
	  yosys -q -l $(ECO1_DIR)/logs/1_synth.log -c flow/synth.tcl
	tclsh flow/synth_summary.tcl $(ECO1_DIR)/reports/synth_stat.json $(ECO1_DIR)/reports/synth_summary.txt $(SLVT_CAP_PCT)

# Build, apply and check the patch
# Each new scan flop adds one flop and one inversion to its chain, and the
# chain report keeps the block's wire lengths.
$(ECO1_DIR)/patch.sha: FORCE
	@$(STAMP) $@ "" flow/common.tcl flow/eco_patch.py flow/eco1_apply.tcl flow/eco_sites.tcl scripts/netlist_cec.py \
	  scripts/check_scan.tcl eco/eco1_patterns.txt

$(ECO1_DIR)/eco1_placed.odb: $(ECO1_DIR)/patch.sha $(ECO1_DIR)/1_synth.v $(ECO1_BASE)/9_final.odb
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	python3 flow/eco_patch.py $(ECO1_PATCH_ARGS) --patterns eco/eco1_patterns.txt \
	  --database $(ECO1_BASE)/9_final.v --target $(ECO1_DIR)/1_synth.v --patch $(ECO1_DIR)/eco1_patch.tcl
	cp $(ECO1_BASE)/reports/sync_flops.txt $(ECO1_DIR)/reports/sync_flops.txt
	RUN_DIR=$(ECO1_DIR) ECO1_INPUT=$(ECO1_BASE)/9_final.odb ECO1_PATCH=$(ECO1_DIR)/eco1_patch.tcl \
	  SYNC_FLOPS=$(ECO1_DIR)/reports/sync_flops.txt \
	  $(TIMED) -o $(ECO1_DIR)/logs/eco1_apply.time $(OPENROAD) -log $(ECO1_DIR)/logs/eco1_apply.log flow/eco1_apply.tcl
	python3 flow/eco_patch.py $(ECO1_PATCH_ARGS) --patterns eco/eco1_patterns.txt --seed 2 --check \
	  --database $(ECO1_DIR)/eco1_placed.v --target $(ECO1_DIR)/1_synth.v
	python3 scripts/netlist_cec.py $(ECO1_PATCH_ARGS) --work $(ECO1_DIR)/cec \
	  --counterexample $(ECO1_DIR)/eco1_counterexample.txt $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/eco1_placed.v
	CHECK_ODB=$@ SYNC_FLOPS=$(ECO1_DIR)/reports/sync_flops.txt \
	  $(OPENROAD) -log $(ECO1_DIR)/logs/eco1_scan_check.log scripts/check_scan.tcl
	awk 'NR == FNR { if ($$1 ~ /^[0-9]+$$/) added[$$1] = $$3 - $$2; next } \
	  $$1 ~ /^[0-9]+$$/ { $$3 += added[$$1]; $$4 += added[$$1] } { print }' \
	  $(ECO1_DIR)/reports/eco1_chains.txt $(ECO1_BASE)/reports/scan_chains.txt > $(ECO1_DIR)/reports/scan_chains.txt

# Route the patch's nets, then repair the patch's logic
$(ECO1_DIR)/eco.sha: FORCE
	@$(STAMP) $@ "$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO1_PLACED_MARGIN_PS)" \
	  flow/common.tcl flow/multi_corner.tcl flow/eco.tcl flow/eco_sites.tcl flow/eco_route.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

# The first round repairs setup with a margin of ECO1_PLACED_MARGIN_PS,
# because the STALLS carry chain lost 90 ps from placement parasitics to the
# extraction of its route on the first trial.
ECO1_PLACED_MARGIN_PS ?= 100
$(ECO1_DIR)/eco1_routed.odb: $(ECO1_DIR)/eco.sha $(ECO1_DIR)/eco1_placed.odb
	cut -d' ' -f1 $(ECO1_DIR)/reports/eco1_new_cells.txt > $(ECO1_DIR)/reports/eco1_scope_cells.txt
	RUN_DIR=$(ECO1_DIR) ECO_INPUT=$(ECO1_DIR)/eco1_placed.odb ECO_OUTPUT=$@ ECO_TAG=eco1_route ECO_REPAIR=placement \
	  ECO_SETUP_MARGIN_PS=$(ECO1_PLACED_MARGIN_PS) \
	  ECO_NETS=$(ECO1_DIR)/reports/eco1_nets.txt \
	  ECO_SCOPE_CELLS=$(ECO1_DIR)/reports/eco1_scope_cells.txt \
	  $(TIMED) -o $(ECO1_DIR)/logs/eco1_routed.time $(OPENROAD) -log $(ECO1_DIR)/logs/eco1_routed.log flow/eco.tcl

# Hold is repaired to no margin in the second round, because the held scan
# input paths of 1.0 lie within the block's ECO margin and a repair that
# reaches a held cell stops (RSZ-3009).
$(ECO1_DIR)/8_eco1.odb: $(ECO1_DIR)/eco1_routed.odb
	RUN_DIR=$(ECO1_DIR) ECO_INPUT=$< ECO_OUTPUT=$@ ECO_TAG=eco1_repair ECO_HOLD_MARGIN_PS=0 \
	  ECO_SCOPE_CELLS=$(ECO1_DIR)/reports/eco1_scope_cells.txt \
	  $(TIMED) -o $(ECO1_DIR)/logs/8_eco1.time $(OPENROAD) -log $(ECO1_DIR)/logs/8_eco1.log flow/eco.tcl

# Final views of the ECO, from the block's final stage
eco1-final: $(ECO1_DIR)/8_eco1.odb
	$(ECO1_MAKE) $(ECO1_DIR)/9_final.gds

# Own checks of ECO 1
# The block's checks run on the ECO's final database through a make of its
# own folder. The wire check compares every net with the block's final
# database, and the abstract must equal the block's in size and pins.
ECO1_CHECKS := eco1-scan-check eco1-scan-sim eco1-xstate eco1-xstate-final eco1-wires eco1-views eco1-lef \
  eco1-clock-report eco1-rc-correlation eco1-slvt
.PHONY: $(ECO1_CHECKS) eco1-lef-bad
eco1-scan-check eco1-scan-sim eco1-views eco1-clock-report eco1-rc-correlation eco1-slvt: eco1-final
eco1-scan-check:
	$(ECO1_MAKE) scan-check-final
eco1-scan-sim:
	$(ECO1_MAKE) scan-sim-final
eco1-views:
	$(ECO1_MAKE) views
eco1-clock-report:
	$(ECO1_MAKE) clock-report
eco1-rc-correlation:
	$(ECO1_MAKE) rc-correlation
eco1-slvt:
	$(ECO1_MAKE) slvt-final

eco1-xstate: $(ECO1_SRC)/design.json
	DESIGN_JSON=$< XSTATE_WORK=$(ECO1_DIR)/xstate scripts/xstate_sim.sh

eco1-xstate-final: eco1-final
	XSTATE_WORK=$(ECO1_DIR)/xstate_final scripts/xstate_sim.sh $(ECO1_DIR)/9_final.v

eco1-wires: eco1-final
	cat $(ECO1_DIR)/reports/eco1_route_route_drc.rpt $(ECO1_DIR)/reports/eco1_repair_route_drc.rpt \
	  > $(ECO1_DIR)/reports/eco1_route_drc.rpt
	CHECK_INPUT=$(ECO1_BASE)/9_final.odb CHECK_OUTPUT=$(ECO1_DIR)/9_final.odb \
	  CHECK_DRC=$(ECO1_DIR)/reports/eco1_route_drc.rpt CHECK_REPORT=$(ECO1_DIR)/reports/eco1_wires.txt \
	  $(OPENROAD) -log $(ECO1_DIR)/logs/check_eco1_wires.log scripts/check_eco_wires.tcl

eco1-lef: eco1-views
	python3 scripts/compare_lef.py $(ECO1_BASE)/views/$(TOP).lef $(ECO1_DIR)/views/$(TOP).lef

# The comparison is seen to fail on a copy with apb_clk two tracks along
eco1-lef-bad: eco1-views
	sed '0,/^ *RECT  3.984 0 4.008 0.084 ;/s//        RECT  4.032 0 4.056 0.084 ;/' $(ECO1_DIR)/views/$(TOP).lef \
	  > $(ECO1_DIR)/views/moved_pin.lef
	! python3 scripts/compare_lef.py $(ECO1_BASE)/views/$(TOP).lef $(ECO1_DIR)/views/moved_pin.lef \
	  | tee $(ECO1_DIR)/logs/compare_lef_bad.log
	grep -q 'pin apb_clk shapes differ' $(ECO1_DIR)/logs/compare_lef_bad.log

# Frozen table of ECO 1 from the patch's lists
# The generated file is committed. It is written again from the build's own
# lists before the ECO's sign-off, which says whether it still equals the
# committed one; the frozen check then fails on any removed cell or new sink
# that the patch did not list, and on any moved cell.
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_DIR)/eco1_placed.odb
	python3 scripts/eco1_frozen.py $(ECO1_DIR)/reports signoff/$(ECO1).frozen.toml
	if git diff --quiet -- signoff/$(ECO1).frozen.toml 2>/dev/null; then \
	  echo "eco1-frozen: the frozen table equals the committed one"; \
	else echo "eco1-frozen: the frozen table differs from the committed one"; fi
