# ==========================================================================
# Makefile
# Ketou-FBC implementation flow
# ==========================================================================

DESIGN      := ketou_fbc
LANES       ?= 4
BUILD       := build/$(DESIGN)$(if $(filter-out 4,$(LANES)),_lanes$(LANES))
STAMPS      := $(BUILD)/stamps

FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
THREADS     := 8

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN. The platform's
# own list is repeated because it is replaced here.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SRAM_LIBS   := $(addprefix $(BUILD)/libs/,fakeram_256x64.lib fakeram7_256x32.lib fakeram7_64x256.lib)
RTL         := $(sort $(wildcard rtl/*.sv))
SDC         := $(sort $(wildcard constraints/*.sdc))

ORFS         = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(BUILD) \
               RESULTS_DIR=$(CURDIR)/$(BUILD) \
               LOG_DIR=$(CURDIR)/$(BUILD)/logs \
               REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
               OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
               KETOU_BUILD=$(CURDIR)/$(BUILD) \
               VERILOG_TOP_PARAMS="LANES $(LANES)" \
               DONT_USE_CELLS="$(DONT_USE)"

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(STAMPS)
	@( $(1) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# The settings of some stages of flow/config.mk, by their ruled titles, so
# that a change to a later stage's settings does not rerun an earlier one.
define settings
awk -v want='^(config.mk|Kit|Constraints|$(1))$$' \
  'previous ~ /^# =+$$/ && /^# / { section = substr($$0, 3) } { previous = $$0 } section ~ want' flow/config.mk
endef

define timed
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/stage_times.txt; exit $$status
endef

.PHONY: all libs synth outline floorplan place cts groute route eco final picture signoff own-checks clean check-floorplan early model-test function ci vt-share feed-points FORCE
.DELETE_ON_ERROR:

all: place

# ==========================================================================
# SRAM views
# ==========================================================================

libs: $(SRAM_LIBS)

$(STAMPS)/libs.sum: FORCE
	$(call stamp, sha256sum flow/libs/sram_views.tcl; echo $(FLOW_HOME))

$(SRAM_LIBS) &: $(STAMPS)/libs.sum
	tclsh flow/libs/sram_views.tcl $(FLOW_HOME)/platforms/asap7 $(BUILD)/libs

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(BUILD)/1_synth.odb

$(STAMPS)/yosys.sum: $(SRAM_LIBS) FORCE
	$(call stamp, echo 'LANES=$(LANES) DONT_USE=$(DONT_USE)'; \
	  $(call settings,Synthesis); sha256sum $(RTL) $(wildcard flow/synth/*) $(SRAM_LIBS))

$(BUILD)/1_2_yosys.v: $(STAMPS)/yosys.sum
	$(call timed, $(ORFS) do-yosys-canonicalize do-yosys, synth)
	tclsh flow/synth/cell_count.tcl $(BUILD)/reports/synth_stat.txt > $(BUILD)/reports/synth_cells.txt
	@cat $(BUILD)/reports/synth_cells.txt

# The constraints join the netlist here, so a change to them alone does
# not rerun Yosys.
$(STAMPS)/synth.sum: $(BUILD)/1_2_yosys.v FORCE
	$(call stamp, sha256sum $(BUILD)/1_2_yosys.v $(SDC))

$(BUILD)/1_synth.odb: $(STAMPS)/synth.sum
	cp constraints/ketou_fbc_flow.sdc $(BUILD)/1_2_yosys.sdc
	$(call timed, $(ORFS) do-1_synth, synth_odb)

# ==========================================================================
# Floorplan
# ==========================================================================

outline: $(BUILD)/outline.mk

$(STAMPS)/outline.sum: $(BUILD)/1_synth.odb FORCE
	$(call stamp, sha256sum $(BUILD)/1_2_yosys.v flow/floorplan/outline.tcl)

$(BUILD)/outline.mk: $(STAMPS)/outline.sum
	RESULTS_DIR=$(CURDIR)/$(BUILD) OUTLINE_MK=$(CURDIR)/$(BUILD)/outline.mk PLACE_SITE=asap7sc7p5t \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/floorplan/outline.tcl

floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan.sum: $(BUILD)/outline.mk FORCE
	$(call stamp, cat $(STAMPS)/synth.sum; \
	  $(call settings,Floorplan); \
	  sha256sum $(BUILD)/1_2_yosys.v $(BUILD)/outline.mk $(SDC) \
	            $(wildcard flow/floorplan/*.tcl) flow/scan/scan_swap.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call timed, $(ORFS) do-floorplan, floorplan)

# ==========================================================================
# Placement
# ==========================================================================

place: $(BUILD)/3_place.odb

$(STAMPS)/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp, cat $(STAMPS)/floorplan.sum; $(call settings,Placement); \
	  sha256sum $(BUILD)/2_floorplan.odb flow/scan/scan_stitch.tcl flow/place/placed_checks.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(call timed, $(ORFS) do-place, place)

# ==========================================================================
# Clock tree
# ==========================================================================

cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call stamp, cat $(STAMPS)/place.sum; $(call settings,Clock tree); sha256sum $(BUILD)/3_place.odb $(wildcard flow/cts/*.tcl))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(call timed, $(ORFS) do-cts, cts)

# ==========================================================================
# Global route
# ==========================================================================

groute: $(BUILD)/5_1_grt.odb

$(STAMPS)/groute.sum: $(BUILD)/4_cts.odb FORCE
	$(call stamp, cat $(STAMPS)/cts.sum; $(call settings,Routing); sha256sum $(BUILD)/4_cts.odb $(wildcard flow/route/*.tcl))

$(BUILD)/5_1_grt.odb: $(STAMPS)/groute.sum
	$(call timed, $(ORFS) do-5_1_grt, groute)

# ==========================================================================
# Detailed route
# ==========================================================================

route: $(BUILD)/5_3_fillcell.odb

$(STAMPS)/route.sum: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp, cat $(STAMPS)/groute.sum; $(call settings,Detailed route); sha256sum $(BUILD)/5_1_grt.odb)

$(BUILD)/5_3_fillcell.odb: $(STAMPS)/route.sum
	$(call timed, $(ORFS) do-5_2_route do-5_3_fillcell, route)

# ==========================================================================
# ECO
# ==========================================================================

# Timing repair on the routed database, with extracted parasitics. Its
# result takes the place of the flow's 5_route.odb. ECO=0 takes the routed
# database as it is (the flow's own copy step); the stamp records the
# choice. A stage that fails or runs past ECO_TIMEOUT seconds leaves the
# routed database as it is, says so in its log and in stage_times.txt,
# and the chain goes on, so that the sign-off run still reads the block.
ECO         ?= 1
ECO_TIMEOUT ?= 4800

eco: $(BUILD)/5_route.odb

$(STAMPS)/eco.sum: $(BUILD)/5_3_fillcell.odb FORCE
	$(call stamp, echo ECO=$(ECO); cat $(STAMPS)/route.sum; $(call settings,ECO); sha256sum $(BUILD)/5_3_fillcell.odb $(wildcard flow/eco/*.tcl) flow/route/pre_global_route.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/eco.sum
ifeq ($(ECO),1)
	$(call timed, { timeout $(ECO_TIMEOUT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    && timeout $(ECO_TIMEOUT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; } \
	  || { echo "ECO stage failed or timed out: the routed database is taken as it is" | tee -a $(BUILD)/logs/5_4_eco.log; \
	       echo "eco-fallback" >> $(BUILD)/logs/stage_times.txt; $(ORFS) do-5_route do-5_route.sdc; }, eco)
else
	$(call timed, $(ORFS) do-5_route do-5_route.sdc, eco-skipped)
endif

# ==========================================================================
# Final
# ==========================================================================

final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(STAMPS)/final.sum: $(BUILD)/5_route.odb FORCE
	$(call stamp, cat $(STAMPS)/eco.sum; $(call settings,Final); sha256sum $(BUILD)/5_route.odb $(wildcard flow/final/*.tcl))

$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(STAMPS)/final.sum
	$(call timed, $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds, final)

# ==========================================================================
# Clock report
# ==========================================================================

# The report runs one corner a session and fails on any corner outside
# its windows. It reads the final database and its extracted parasitics.
CLOCK_DB    ?= $(BUILD)/6_final.odb
CLOCK_SPEF  ?= $(wildcard $(BUILD)/6_final.spef)

clock_report: $(CLOCK_DB)
	@$(ORFS) vars > /dev/null
	@status=0; for corner in slow typical fast; do \
	  ( export FLOW_HOME=$(FLOW_HOME); . $(BUILD)/objects/vars.sh; \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	    CLOCK_SDC=$(CURDIR)/constraints/ketou_fbc_flow.sdc KETOU_CONSTRAINTS=$(CURDIR)/constraints \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/checks/clock_report.tcl ) \
	    > $(BUILD)/reports/clock_$$corner.txt 2>&1 || status=1; \
	  sed -n '/^Clocks at/,$$p' $(BUILD)/reports/clock_$$corner.txt; \
	done; exit $$status

# ==========================================================================
# Checks on the placed design
# ==========================================================================

# CI points both checks at its own global placement.
FLOORPLAN_CHECK_DB ?= $(BUILD)/3_place.odb
EARLY_DB    ?= $(BUILD)/3_place.odb

check-floorplan: $(FLOORPLAN_CHECK_DB)
	$(call timed, $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(abspath $(FLOORPLAN_CHECK_DB)), check_floorplan)

early: $(EARLY_DB)
	$(call timed, signoff run signoff/$(DESIGN).toml --early $(EARLY_DB) \
	  --out build/signoff/$(DESIGN).early -j $(THREADS), early)

# ==========================================================================
# Function
# ==========================================================================

model-test:
	python3 -m pytest -q tests/test_model.py

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function -j 8

# ==========================================================================
# Continuous integration
# ==========================================================================

# CI takes the flow through global placement alone, in a folder of its
# own, so that its database is never mistaken for the full chain's.
# Timing-driven and routability-driven placement, reports, resizing and
# detailed placement are left to the full chain. The placed-design checks
# run in the placement session.
CI_BUILD    := $(BUILD)/ci
CI_ORFS      = $(ORFS) RESULTS_DIR=$(CURDIR)/$(CI_BUILD) WORK_HOME=$(CURDIR)/$(CI_BUILD) \
               LOG_DIR=$(CURDIR)/$(CI_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(CI_BUILD)/reports \
               OBJECTS_DIR=$(CURDIR)/$(CI_BUILD)/objects \
               GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 \
               POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/place/placed_checks.tcl KETOU_GLOBAL_PLACEMENT=1

$(CI_BUILD)/3_3_place_gp.odb: $(STAMPS)/place.sum
	@mkdir -p $(CI_BUILD)
	cp $(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.sdc $(CI_BUILD)/
	$(call timed, $(CI_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp, ci_global_place)

# The floorplan check counts cells inside macro halos, which only means
# something once cells sit on rows, so it reads a legalized copy.
$(CI_BUILD)/3_3_place_legal.odb: $(CI_BUILD)/3_3_place_gp.odb
	printf 'read_db %s\ndetailed_placement\nwrite_db %s\n' $(abspath $<) $(abspath $@) | \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) /dev/stdin > $(CI_BUILD)/logs/3_3_place_legal.log

# The function checks run beside the flow, on 8 and 4 cores.
ci:
	$(MAKE) model-test
	$(MAKE) -j 3 function check-floorplan early \
	  FLOORPLAN_CHECK_DB=$(CI_BUILD)/3_3_place_legal.odb EARLY_DB=$(CI_BUILD)/3_3_place_gp.odb

# ==========================================================================
# Own checks
# ==========================================================================

.PHONY: fourstate scan-shift

fourstate:
	FLOW_HOME=$(FLOW_HOME) tests/fourstate/run_fourstate.sh $(BUILD)/fourstate \
	  $(sort $(wildcard rtl/models/*.sv)) $(RTL)

# The chain listing is written beside the placed database, and a final
# database keeps the same chains.
DB          ?= $(BUILD)/3_place.odb
CHAINS      ?= $(BUILD)/scan_chains.txt

scan-shift:
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) tests/scan/run_scan.sh $(DB) $(CHAINS) $(BUILD)/scan

# ==========================================================================
# Bank read latency
# ==========================================================================

.PHONY: bank-latency

BANK_ENV     = FLOW_HOME=$(FLOW_HOME) KETOU_SRAM_LIBS="$(abspath $(SRAM_LIBS))" CHECK_DB=$(abspath $(DB))

bank-latency: $(SRAM_LIBS)
	$(BANK_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/checks/bank_latency.tcl

# ==========================================================================
# Hand-off views
# ==========================================================================

.PHONY: views view-checks

# Every view is written from the final database, each Liberty corner in a
# session of its own. The kit has one extraction rule set, so the three
# corners' SPEF files are one extraction.
VIEW_DB     ?= $(BUILD)/6_final.odb
VIEW_DEF    ?= $(VIEW_DB:.odb=.def)
VIEW_GDS    ?= $(VIEW_DB:.odb=.gds)
VIEWS       := $(BUILD)/views
VIEW_SPEF   := $(VIEWS)/$(DESIGN).spef
VIEW_CORNERS := slow typical fast
VIEW_ENV     = FLOW_HOME=$(FLOW_HOME) KETOU_SRAM_LIBS="$(abspath $(SRAM_LIBS))" \
               VIEW_DB=$(abspath $(VIEW_DB)) VIEW_DIR=$(CURDIR)/$(VIEWS) \
               VIEW_SPEF=$(CURDIR)/$(VIEW_SPEF) VIEW_OBJECTS=$(CURDIR)/$(BUILD)/objects

# A failed step shows the end of its log.
define view_step
	$(VIEW_ENV) $(2) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views/$(1).tcl \
	  > $(BUILD)/logs/views_$(3).log 2>&1 || { tail -5 $(BUILD)/logs/views_$(3).log; exit 1; }
endef

$(VIEW_SPEF): $(VIEW_DB)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(call view_step,parasitics,,parasitics)

views: $(VIEW_DB) $(VIEW_DEF) $(VIEW_GDS) $(VIEW_SPEF) $(SRAM_LIBS)
	@mkdir -p $(VIEWS) $(BUILD)/objects $(BUILD)/logs
	$(call view_step,layout_views,,layout)
	$(call view_step,constraints,VIEW_MODE=func VIEW_SDC=$(CURDIR)/constraints/ketou_fbc_func.sdc,sdc_func)
	$(call view_step,constraints,VIEW_MODE=shift VIEW_SDC=$(CURDIR)/constraints/ketou_fbc_shift.sdc,sdc_shift)
	@for corner in $(VIEW_CORNERS); do \
	  echo "timing model $$corner"; \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/ketou_fbc_func.sdc \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views/timing_model.tcl \
	    > $(BUILD)/logs/views_model_$$corner.log 2>&1 || { tail -5 $(BUILD)/logs/views_model_$$corner.log; exit 1; }; \
	  ln -f $(VIEW_SPEF) $(VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	cp $(VIEW_GDS) $(VIEWS)/$(DESIGN).gds
	$(MAKE) --no-print-directory view-checks
	@ls -l $(VIEWS)

# Checks on the views: the LEF against the final DEF, and a sample of the
# Liberty arcs against the block's own timing at every corner.
MODEL_TOLERANCE ?= 15
MODEL_ARCS      := setup rd_rdata[0] hold rd_rdata[0] setup rd_rdata[255] output wr_awaddr[12] \
                   output csr_rdata[0] setup csr_wdata[0]
LEF_UNDER_TEST  ?= $(VIEWS)/$(DESIGN).lef
MODEL_DIR       ?= $(VIEWS)

view-checks: $(VIEW_DEF) $(VIEW_SPEF) $(SRAM_LIBS)
	@status=0; \
	tclsh flow/views/lef_check.tcl $(LEF_UNDER_TEST) $(VIEW_DEF) || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/ketou_fbc_func.sdc \
	    MODEL_ARCS='$(MODEL_ARCS)' MODEL_REFERENCE=$(CURDIR)/$(BUILD)/objects/model_reference_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views/model_reference.tcl \
	    > $(BUILD)/logs/views_reference_$$corner.log 2>&1 || { tail -5 $(BUILD)/logs/views_reference_$$corner.log; status=1; continue; }; \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(MODEL_DIR) VIEW_OBJECTS=$(CURDIR)/$(BUILD)/objects \
	    MODEL_TOLERANCE=$(MODEL_TOLERANCE) MODEL_REFERENCE=$(CURDIR)/$(BUILD)/objects/model_reference_$$corner.txt \
	    sta -no_init -no_splash -exit flow/views/model_check.tcl > $(BUILD)/logs/views_check_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[WARNING' $(BUILD)/logs/views_check_$$corner.log; \
	  grep -q "^model_check $$corner: pass" $(BUILD)/logs/views_check_$$corner.log || status=1; \
	done; \
	exit $$status

# The table is taken from the final database with its extracted
# parasitics, one corner a session. RUN and RUN_COMMIT name the run in the
# generated RST.
RUN         ?= $(notdir $(BUILD))
RUN_COMMIT  ?= $(shell git rev-parse --short HEAD)

.PHONY: bank-table

bank-table: $(VIEW_DB) $(VIEW_SPEF) $(SRAM_LIBS)
	@mkdir -p $(BUILD)/objects $(BUILD)/reports $(BUILD)/logs
	@for corner in $(VIEW_CORNERS); do \
	  echo "bank table $$corner"; \
	  FLOW_HOME=$(FLOW_HOME) KETOU_SRAM_LIBS="$(abspath $(SRAM_LIBS))" CHECK_DB=$(abspath $(VIEW_DB)) \
	    TABLE_SDC=$(CURDIR)/constraints/ketou_fbc_func.sdc TABLE_SPEF=$(abspath $(VIEW_SPEF)) \
	    TABLE_CORNER=$$corner TABLE_DATA=$(CURDIR)/$(BUILD)/objects/bank_table_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/checks/bank_table.tcl \
	    > $(BUILD)/logs/bank_table_$$corner.log 2>&1 || { grep -E 'FAIL|Error' $(BUILD)/logs/bank_table_$$corner.log; exit 1; }; \
	done
	tclsh flow/checks/bank_table_merge.tcl "$(RUN)" "$(RUN_COMMIT)" $(BUILD)/reports/bank_table \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/objects/bank_table_$(corner).txt)
	@cat $(BUILD)/reports/bank_table.txt

# ==========================================================================
# Threshold flavours
# ==========================================================================

vt-share:
	VT_DB=$(abspath $(DB)) $(OPENROAD) -exit -no_init flow/checks/vt_share.tcl

feed-points:
	FEED_DB=$(abspath $(DB)) $(OPENROAD) -exit -no_init flow/checks/feed_points.tcl

# ==========================================================================
# Sign-off
# ==========================================================================

# The whole sign-off run, the own checks and the hand-off views all run
# on the final database, the sign-off run beside the others, and the
# target fails if any of them fails. The
# sign-off run renews runs/signoff.csv unless SIGNOFF_ARGS is set.
SIGNOFF_ARGS ?= --record
FINAL_DB    := $(BUILD)/6_final.odb

signoff: final
	@status=0; \
	start=$$(date +%s); \
	( signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j 8 $(SIGNOFF_ARGS); \
	  echo $$? > $(BUILD)/logs/signoff_status.txt ) & \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) bank-table || status=1; \
	$(MAKE) picture || status=1; \
	wait; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/stage_times.txt; \
	test "$$(cat $(BUILD)/logs/signoff_status.txt)" = 0 || status=1; \
	exit $$status

own-checks: final $(SRAM_LIBS)
	@status=0; \
	for check in check-floorplan fourstate; do \
	  $(MAKE) $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	for check in vt-share bank-latency scan-shift; do \
	  $(MAKE) $$check DB=$(FINAL_DB) || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(MAKE) clock_report CLOCK_DB=$(FINAL_DB) || { echo "own check clock_report: FAIL"; status=1; }; \
	exit $$status

# ==========================================================================
# Layout picture
# ==========================================================================

.PHONY: picture

PICTURE_DB  ?= $(BUILD)/6_final.odb
PICTURE     ?= $(BUILD)/reports/layout.png
PYTHON_EXE  ?= python3

picture: $(PICTURE_DB)
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_DEF=$(abspath $(BUILD))/picture.def \
	  $(OPENROAD) -exit -no_init flow/report/picture_def.tcl > /dev/null
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/report/layout_picture.py $(BUILD)/picture.def $(PICTURE)

clean:
	rm -rf $(BUILD)
