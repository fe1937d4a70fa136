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

# ORFS reruns a stage only when a file it reads is newer, not when config.mk
# or a hook changes. A stage's results are removed when the hash of its
# inputs differs from the one recorded at its last run.
TOP_FLOOR_INPUTS = $(TOP_CONFIG) $(TOP_VIEWS)/sge_slice.lef flow/common/scan_swap.tcl \
                   $(addprefix flow/sge_top/,outline.tcl slices.tcl pins.tcl pdn.tcl)
TOP_PLACE_INPUTS = $(TOP_CONFIG) \
                   $(addprefix flow/sge_top/,regions.tcl global_place.tcl scan_stitch.tcl resize.tcl)

# $(1) stamp name, $(2) inputs, $(3) result files to drop on a change
define top_stamp
	@mkdir -p $(TOP_WORK)/stamps
	@stamp=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$stamp" != "$$(cat $(TOP_WORK)/stamps/$(1).sha 2>/dev/null)" ]; then \
	    echo "top $(1): inputs changed, results removed"; \
	    rm -f $(TOP_WORK)/stamps/$(1).sha $(addprefix $(TOP_RESULTS)/,$(3)); \
	fi; \
	echo $$stamp > $(TOP_WORK)/stamps/$(1).pending
endef

top-floorplan: top-synth
	$(call top_stamp,floorplan,$(TOP_FLOOR_INPUTS),2_* 3_*)
	$(TOP_ORFS) floorplan
	@mv $(TOP_WORK)/stamps/floorplan.pending $(TOP_WORK)/stamps/floorplan.sha

top-gpl: top-floorplan
	$(call top_stamp,place,$(TOP_PLACE_INPUTS),3_*)
	$(TOP_ORFS) 3_3_place_gp
	@mv $(TOP_WORK)/stamps/place.pending $(TOP_WORK)/stamps/place.sha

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
