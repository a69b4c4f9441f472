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
	@$(STAMP) $@ "" flow/common.tcl flow/place.tcl flow/spares.tcl flow/pins.tcl flow/mirror.tcl flow/layer_rc_fitted.tcl $(FUNC_SDC)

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
# Sign-off, then the own checks and the stage margin on its figures. Each step
# leaves its exit status in SIGNOFF_STATUS.
SIGNOFF_STATUS := $(BUILD)/signoff/status
.PHONY: signoff-block signoff-block-checks signoff-margin
signoff:
	@mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/*
	-$(MAKE) -j2 -k signoff-block-checks signoff-margin
	@status=0; \
	for step in block block-checks margin; do \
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

signoff-margin: signoff-block
	$(OWN_MAKE) stage-margin; echo $$? > $(SIGNOFF_STATUS)/margin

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
OWN_CHECKS += xstate xstate-final slvt-final views
xstate:
	XSTATE_WORK=$(BUILD)/xstate scripts/xstate_sim.sh

xstate-final: $(RUN_DIR)/9_final.v
	XSTATE_WORK=$(BUILD)/xstate_final scripts/xstate_sim.sh $<

slvt-final: $(RUN_DIR)/9_final.odb
	CHECK_ODB=$< $(OPENROAD) -log $(LOG_DIR)/check_slvt.log scripts/check_slvt.tcl

# The routing-stage margin: signed-off WNS against the post-tree WNS, and the
# 95th percentile of the per-endpoint loss from the clock tree to sign-off
stage-margin: stage-costs
	python3 scripts/check_stage_margin.py $(RUN_DIR)/reports/cts_summary.txt $(SIGNOFF_OUT)/report.json \
	  --costs $(BUILD)/stage_costs/stage_costs.json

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

# Spare cells of the final database against the placed list
SPARE_ODB ?= $(RUN_DIR)/9_final.odb
.PHONY: spare-check spare-check-bad spare-coverage spare-coverage-faults
OWN_CHECKS += spare-check spare-coverage
spare-check: $(SPARE_ODB)
	@mkdir -p $(LOG_DIR)
	CHECK_ODB=$(SPARE_ODB) CHECK_SPARES=$(RUN_DIR)/reports/spares.txt CHECK_REPORT=$(RUN_DIR)/reports/spare_check.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_spares.log scripts/check_spares.tcl

# The check is seen to fail on a moved input, a loaded output and a released gate
spare-check-bad: $(SPARE_ODB)
	CASE_INPUT=$(SPARE_ODB) CASE_OUTPUT=$(RUN_DIR)/spares_bad.odb \
	  $(OPENROAD) -log $(LOG_DIR)/spares_bad.log tests/cases/spares/break_spares.tcl
	! CHECK_ODB=$(RUN_DIR)/spares_bad.odb CHECK_SPARES=$(RUN_DIR)/reports/spares.txt \
	  CHECK_REPORT=$(RUN_DIR)/reports/spare_check_bad.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_spares_bad.log scripts/check_spares.tcl
	grep -q '^FAIL  tied: 2 ' $(RUN_DIR)/reports/spare_check_bad.txt
	grep -q '^FAIL  unloaded: 1 ' $(RUN_DIR)/reports/spare_check_bad.txt
	grep -q '^FAIL  dont_touch: 1 ' $(RUN_DIR)/reports/spare_check_bad.txt
	rm -f $(RUN_DIR)/spares_bad.odb

# Coverage of ECO 1's patch by the spares
# The patch fixture comes from release 1.1's build and is committed. The
# report maps it onto the spares of the final database in lists of its own.
SPARE_FIXTURE := tests/cases/spares/eco1_patch.txt
spare-coverage: $(SPARE_ODB) $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(LOG_DIR) $(RUN_DIR)/reports
	SPARE_ODB=$(SPARE_ODB) SPARE_LIST=$(RUN_DIR)/reports/spare_list.txt \
	  $(OPENROAD) -log $(LOG_DIR)/spare_list.log scripts/spare_list.tcl
	python3 scripts/spare_coverage.py $(SPARE_FIXTURE) $(RUN_DIR)/reports/spare_list.txt \
	  $(RUN_DIR)/reports/spare_coverage.txt --platform $(PLATFORM_DIR)/platform.tcl | tee $(LOG_DIR)/spare_coverage.log

# The coverage is seen to fail on a wrong recipe, a broken fixture line, a
# master without a recipe and bad spare lists
spare-coverage-faults: $(PLATFORM_DIR)/platform.tcl
	COVERAGE_WORK=$(BUILD)/spare_coverage_cases tests/cases/spares/run_coverage_faults.sh $<

# Fixture of ECO 1's patch, written again from a build of release 1.1
# ECO1_BUILD holds that build's saat_slice and saat_slice_eco1 folders.
ECO1_BUILD ?= $(BUILD)
FIXTURE_SOURCE ?= run r16, ECO 1 of release 1.1 (saat_slice_eco1/9_final.odb against saat_slice/9_final.odb)
FIXTURE_INPUTS = FIXTURE_ECO_ODB=$(ECO1_BUILD)/saat_slice_eco1/9_final.odb FIXTURE_BASE_ODB=$(ECO1_BUILD)/saat_slice/9_final.odb
.PHONY: eco1-patch-fixture eco1-patch-fixture-bad spare-list-synthetic
eco1-patch-fixture:
	@mkdir -p $(BUILD)/logs
	$(FIXTURE_INPUTS) FIXTURE_NEW_CELLS=$(ECO1_BUILD)/saat_slice_eco1/reports/eco1_new_cells.txt \
	  FIXTURE_OUTPUT=$(SPARE_FIXTURE) FIXTURE_SOURCE="$(FIXTURE_SOURCE)" \
	  $(OPENROAD) -log $(BUILD)/logs/eco_patch_fixture.log scripts/eco_patch_fixture.tcl

# The fixture is seen to fail on a list of new cells that names a held cell
eco1-patch-fixture-bad:
	@mkdir -p $(BUILD)/logs
	! $(FIXTURE_INPUTS) FIXTURE_NEW_CELLS=tests/cases/spares/new_cells_held.txt \
	  FIXTURE_OUTPUT=$(BUILD)/eco1_patch_bad.txt FIXTURE_SOURCE="a fault case" \
	  $(OPENROAD) -log $(BUILD)/logs/eco_patch_fixture_bad.log scripts/eco_patch_fixture.tcl
	grep -q 'place10239 of tests/cases/spares/new_cells_held.txt is not a patch cell' $(BUILD)/logs/eco_patch_fixture_bad.log

spare-list-synthetic:
	@mkdir -p $(BUILD)/logs
	SPARES_INPUT=$(ECO1_BUILD)/saat_slice/9_final.odb SPARES_OUTPUT=$(BUILD)/synthetic_spares.odb \
	  $(OPENROAD) -log $(BUILD)/logs/synthetic_spares.log tests/cases/spares/synthetic_spares.tcl
	SPARE_ODB=$(BUILD)/synthetic_spares.odb SPARE_LIST=tests/cases/spares/synthetic_spares.txt \
	  SPARE_SOURCE="a scratch copy of run r16's release 1.0 (saat_slice/9_final.odb) with 50 synthetic groups from tests/cases/spares/synthetic_spares.tcl" \
	  $(OPENROAD) -log $(BUILD)/logs/spare_list_synthetic.log scripts/spare_list.tcl
	rm -f $(BUILD)/synthetic_spares.odb

# STALLS saturation testbench on the RTL and on each netlist in SATURATION_NETLISTS
# A netlist that is missing fails the target. Set SATURATION_NETLISTS empty to run the RTL alone.
SATURATION_NETLISTS ?= $(RUN_DIR)/1_synth.v $(RUN_DIR)/9_final.v
.PHONY: saturation saturation-faults saturation-proof
OWN_CHECKS += saturation
saturation:
	tests/saturation/run_saturation.sh $(BUILD)/saturation $(SATURATION_NETLISTS)

# Saturation faults planted in copies of the sources, each of which the testbench must catch
saturation-faults:
	tests/cases/saturation/run_faults.sh $(BUILD)/saturation_faults

# STALLS saturation proof
# Its controls, the release 2.0 bridge among them, must fail.
saturation-proof:
	tests/proofs/run.sh $(BUILD)/proofs stalls_saturation

# STALLS faults planted in copies of the RTL, each of which the bench must catch
.PHONY: stalls-faults drain-faults
stalls-faults:
	tests/cases/run_bench_faults.sh tests/cases/stalls $(BUILD)/stalls_faults

# Lost resets of the drain's read pipeline, each of which the bench must catch
drain-faults:
	tests/cases/run_bench_faults.sh tests/cases/drain $(BUILD)/drain_faults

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
ci:
	bash .ci/run

clean-run:
	rm -rf $(RUN_DIR)

# Stage checksums of the build
# Two clean builds of one commit must list the same sums.
STAGE_FILES := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_scan.odb 6_cts.odb 7_global_route.odb \
  8_route.odb 8_eco.odb 9_final.odb 9_final.def 9_final.v 9_final_ss.spef 9_final_ff.spef 9_final.gds
.PHONY: checksums
checksums:
	@mkdir -p $(RUN_DIR)/reports
	scripts/stage_checksums.sh $(RUN_DIR) $(STAGE_FILES) > $(RUN_DIR)/reports/checksums.txt
	cat $(RUN_DIR)/reports/checksums.txt

# The layer RC check is seen to fail by name on one net whose stored global
# route misses its driver, and on one net without any stored global route
.PHONY: rc-correlation-cut-route
rc-correlation-cut-route: $(RC_ODB) $(RC_SPEF)
	@mkdir -p $(LOG_DIR) $(RUN_DIR)/reports
	CASE_INPUT=$(RC_ODB) CASE_OUTPUT=$(RUN_DIR)/rc_cut_route.odb CASE_NET=$(RUN_DIR)/reports/rc_cut_route_net.txt \
	  $(OPENROAD) -log $(LOG_DIR)/rc_cut_route.log tests/cases/rc/drop_guides.tcl
	! RC_ODB=$(RUN_DIR)/rc_cut_route.odb RC_SPEF=$(RC_SPEF) RC_LAYER_RC=$(RC_LAYER_RC) \
	  RC_REPORT=$(RUN_DIR)/reports/rc_correlation_cut_route.txt \
	  $(OPENROAD) -log $(LOG_DIR)/rc_correlation_cut_route.log scripts/check_rc_correlation.tcl
	grep -q '^nets not compared: *1 (listed below)$$' $(RUN_DIR)/reports/rc_correlation_cut_route.txt
	grep -qxF "  $$(cat $(RUN_DIR)/reports/rc_cut_route_net.txt): estimated driver is not in the resistor network" \
	  $(RUN_DIR)/reports/rc_correlation_cut_route.txt
	CASE_INPUT=$(RC_ODB) CASE_OUTPUT=$(RUN_DIR)/rc_cut_route.odb CASE_NET=$(RUN_DIR)/reports/rc_no_route_net.txt \
	  CASE_FAULT=all $(OPENROAD) -log $(LOG_DIR)/rc_no_route.log tests/cases/rc/drop_guides.tcl
	! RC_ODB=$(RUN_DIR)/rc_cut_route.odb RC_SPEF=$(RC_SPEF) RC_LAYER_RC=$(RC_LAYER_RC) \
	  RC_REPORT=$(RUN_DIR)/reports/rc_correlation_no_route.txt \
	  $(OPENROAD) -log $(LOG_DIR)/rc_correlation_no_route.log scripts/check_rc_correlation.tcl
	grep -qF "  1 routed nets have no stored global route, so no net can be compared ($$(cat $(RUN_DIR)/reports/rc_no_route_net.txt))" \
	  $(RUN_DIR)/reports/rc_correlation_no_route.txt
	rm -f $(RUN_DIR)/rc_cut_route.odb
