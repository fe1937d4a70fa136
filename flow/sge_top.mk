# =============================================================================
# sge_top.mk: top-level flow targets to placement
# =============================================================================

TOP_WORK    = build/flow/sge_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sge_top/base
TOP_REPORTS = $(TOP_WORK)/reports/own
TOP_CONFIG  = flow/sge_top/config.mk

# Slice views from the slice flow. TOP_VIEWS on the command line points at
# another folder with the same three files.
TOP_VIEWS      ?= build/flow/sge_slice/abstract
TOP_VIEW_FILES  = $(addprefix $(TOP_VIEWS)/,sge_slice.lef sge_slice_slow.lib sge_slice_fast.lib)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
           SGE_SLICE_VIEWS=$(abspath $(TOP_VIEWS)) NUM_CORES=4

OPENROAD_CHECK = openroad -no_init -no_splash -threads 4 -exit

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-gpl top-place top-report top-ci top-check slice-check

$(TOP_VIEW_FILES):
	$(MAKE) slice-abstract

top-synth: $(TOP_VIEW_FILES)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-gpl: top-floorplan
	$(TOP_ORFS) 3_3_place_gp

top-place: top-gpl
	$(TOP_ORFS) place

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

top-report: top-place
	@rm -f $(TOP_REPORTS)/timing.ok
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_report REPORT_STAGE=3_place REPORT_DIR=$(CURDIR)/$(TOP_REPORTS)
	@test -f $(TOP_REPORTS)/timing.ok || { echo "top-report: timing report failed"; exit 1; }

# Global placement, then the checks on every SDC, with the scan chains
# stitched.
top-ci: top-gpl
	@rm -rf $(TOP_WORK)/ci
	@mkdir -p $(TOP_WORK)/ci
	@for sdc in sge_top sge_top_func sge_top_shift; do \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	        RUN_LOG_NAME_STEM=ci_$$sdc CHECK_STAGE=3_3_place_gp \
	        CHECK_SDC=$(CURDIR)/constraints/$$sdc.sdc CHECK_DIR=$(CURDIR)/$(TOP_WORK)/ci || exit 1; \
	    test -f $(TOP_WORK)/ci/$$sdc.ok || { echo "top-ci: checks failed with $$sdc.sdc"; exit 1; }; \
	done
	@echo "top-ci: all checks passed"

top-check: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) \
	    timeout 600 $(OPENROAD_CHECK) scripts/check_floorplan.tcl

slice-check: slice-place
	CHECK_ODB=build/flow/sge_slice/results/asap7/sge_slice/base/3_place.odb \
	    CHECK_CONFIG=flow/sge_slice/config.mk \
	    timeout 600 $(OPENROAD_CHECK) scripts/check_floorplan.tcl
