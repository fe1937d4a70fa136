# ============================================================================
# sge_slice.mk: slice partition flow targets
# ============================================================================

SLICE_WORK     = build/flow/sge_slice
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/sge_slice/base
SLICE_STAMPS   = $(SLICE_WORK)/stamps
SLICE_CONFIG   = flow/sge_slice/config.mk
SLICE_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sge_slice.json'))['files']))")

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
             NUM_CORES=4 SLICE_RTL="$(SLICE_RTL)"

# The stages after placement read the back-end settings and run on eight
# threads; both thread counts are fixed so that each stage repeats exactly.
SLICE_BACKEND   = flow/sge_slice/backend.mk
SLICE_BACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(SLICE_BACKEND) WORK_HOME=$(SLICE_WORK) \
                  NUM_CORES=8 SLICE_RTL="$(SLICE_RTL)"

# The ECO round writes a flow variant of its own beside the routed slice,
# which it reads and leaves as it is.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/sge_slice/eco
SLICE_ECO_ORFS    = $(SLICE_BACK_ORFS) FLOW_VARIANT=eco

# ----------------------------------------------------------------------------
# Stage inputs and outputs
# ----------------------------------------------------------------------------

SLICE_SYNTH_INPUTS = $(SLICE_RTL) constraints/sge_slice.sdc $(SLICE_CONFIG)
SLICE_FLOOR_INPUTS = $(SLICE_CONFIG) flow/sge_slice/pins.tcl flow/sge_slice/macros.tcl \
                     flow/sge_slice/pdn.tcl flow/common/scan_swap.tcl
SLICE_GPL_INPUTS   = $(SLICE_CONFIG) flow/sge_slice/global_place.tcl flow/common/scan_stitch.tcl
SLICE_PLACE_INPUTS = $(SLICE_CONFIG) flow/sge_slice/resize.tcl
SLICE_CTS_INPUTS   = $(SLICE_BACKEND) flow/common/clock_wire.tcl flow/common/clock_leaves.tcl flow/sge_slice/post_cts.tcl \
                     flow/common/scan_reorder.tcl constraints/sge_slice.sdc
SLICE_GRT_INPUTS   = $(SLICE_BACKEND) flow/sge_slice/fastroute.tcl
SLICE_ROUTE_INPUTS = $(SLICE_BACKEND)
SLICE_FINISH_INPUTS = $(SLICE_BACKEND)
SLICE_ECO_INPUTS   = $(SLICE_BACKEND) flow/sge_slice/eco.tcl flow/common/clock_leaves.tcl flow/common/vt_swap.tcl flow/sge_slice/fastroute.tcl \
                     constraints/sge_slice.sdc constraints/sge_slice_func.sdc constraints/sge_slice_shift.sdc

SLICE_SYNTH_OUTPUTS = clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc \
                      1_synth.odb 1_synth.sdc
SLICE_FLOOR_OUTPUTS = 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
                      2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc
SLICE_GPL_OUTPUTS   = 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb
SLICE_PLACE_OUTPUTS = 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc
SLICE_CTS_OUTPUTS   = 4_1_cts.odb 4_cts.odb 4_cts.sdc
SLICE_GRT_OUTPUTS   = 5_1_grt.odb
SLICE_ROUTE_OUTPUTS = 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
SLICE_FINISH_OUTPUTS = 6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb 6_final.v \
                       6_final.def 6_final.spef 6_final.gds
SLICE_ECO_OUTPUTS    = $(SLICE_FINISH_OUTPUTS)

# The ORFS do- steps skip its date checks, so an RTL edit during a run
# cannot restart an earlier stage inside a later one.
SLICE_SYNTH_STEPS = $(SLICE_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
SLICE_GPL_STEPS   = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
SLICE_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
SLICE_CTS_STEPS   = do-4_1_cts do-4_cts
SLICE_GRT_STEPS   = do-5_1_grt
SLICE_ROUTE_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
SLICE_FINISH_STEPS = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
SLICE_ECO_STEPS    = do-6_final.sdc do-6_report do-gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs, chained to the previous
# stage's stamp, changes. Otherwise its outputs are touched in stage order,
# because a fresh checkout makes every source look newer than the build.
# An input edited during the run leaves the stage without a stamp.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) outputs, $(5) ORFS
# steps, $(6) ORFS command (the front-end one if empty), $(7) results
# folder (the base variant's if empty)
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@set -e; \
	hash() { { cat $(SLICE_STAMPS)/$(2).sha 2>/dev/null || true; sha256sum $(3); } | sha256sum | cut -d' ' -f1; }; \
	stamp=$$(hash); \
	present=1; \
	for output in $(4); do [ -f $(or $(7),$(SLICE_RESULTS))/$$output ] || present=0; done; \
	if [ $$present = 1 ] && [ "$$stamp" = "$$(cat $(SLICE_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "slice $(1): inputs unchanged, outputs kept"; \
	    for output in $(4); do touch $(or $(7),$(SLICE_RESULTS))/$$output; done; \
	else \
	    rm -f $(SLICE_STAMPS)/$(1).sha; \
	    for output in $(4); do rm -f $(or $(7),$(SLICE_RESULTS))/$$output; done; \
	    start=$$(date +%s); \
	    $(if $(6),$(6),$(SLICE_ORFS)) $(5); \
	    echo "slice $(1): $$(( $$(date +%s) - start )) s"; \
	    if [ "$$(hash)" = "$$stamp" ]; then echo $$stamp > $(SLICE_STAMPS)/$(1).sha; \
	    else echo "slice $(1): inputs changed during the run, no stamp written"; fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route \
        slice-finish slice-eco slice-eco-report slice-abstract slice-abstract-eco \
        slice-views-placed slice-views-grt slice-report slice-ci

slice-synth:
	$(call slice_stage,synth,none,$(SLICE_SYNTH_INPUTS),$(SLICE_SYNTH_OUTPUTS),$(SLICE_SYNTH_STEPS))

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,synth,$(SLICE_FLOOR_INPUTS),$(SLICE_FLOOR_OUTPUTS),do-floorplan)

slice-gpl: slice-floorplan
	$(call slice_stage,gpl,floorplan,$(SLICE_GPL_INPUTS),$(SLICE_GPL_OUTPUTS),$(SLICE_GPL_STEPS))

slice-place: slice-gpl
	$(call slice_stage,place,gpl,$(SLICE_PLACE_INPUTS),$(SLICE_PLACE_OUTPUTS),$(SLICE_PLACE_STEPS))

slice-cts: slice-place
	$(call slice_stage,cts,place,$(SLICE_CTS_INPUTS),$(SLICE_CTS_OUTPUTS),$(SLICE_CTS_STEPS),$(SLICE_BACK_ORFS))

slice-grt: slice-cts
	$(call slice_stage,grt,cts,$(SLICE_GRT_INPUTS),$(SLICE_GRT_OUTPUTS),$(SLICE_GRT_STEPS),$(SLICE_BACK_ORFS))

slice-route: slice-grt
	$(call slice_stage,route,grt,$(SLICE_ROUTE_INPUTS),$(SLICE_ROUTE_OUTPUTS),$(SLICE_ROUTE_STEPS),$(SLICE_BACK_ORFS))

slice-finish: slice-route
	$(call slice_stage,finish,route,$(SLICE_FINISH_INPUTS),$(SLICE_FINISH_OUTPUTS),$(SLICE_FINISH_STEPS),$(SLICE_BACK_ORFS))

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------

# The round reads the finished slice and writes 6_1_fill of the eco variant,
# from which the ORFS steps write its final database, netlist, SPEF and GDS.
SLICE_ECO_RUN = $(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sge_slice/eco.tcl \
                RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(CURDIR)/$(SLICE_RESULTS)/6_final.odb; \
                $(SLICE_ECO_ORFS)

slice-eco: slice-finish
	$(call slice_stage,eco,finish,$(SLICE_ECO_INPUTS),$(SLICE_ECO_OUTPUTS),$(SLICE_ECO_STEPS),$(SLICE_ECO_RUN),$(SLICE_ECO_RESULTS))

# Each sign-off mode timed alone on the finished slice, before and after the
# round
slice-eco-report: slice-eco
	@for variant in base eco; do for mode in func shift; do \
	    $(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sge_slice/eco.tcl \
	        RUN_LOG_NAME_STEM=6_eco_report_$${variant}_$$mode \
	        ECO_REPORT_ODB=$(CURDIR)/$(SLICE_WORK)/results/asap7/sge_slice/$$variant/6_final.odb \
	        ECO_REPORT_SDC=$(CURDIR)/constraints/sge_slice_$$mode.sdc > /dev/null || exit 1; \
	    grep -h '^eco:' $(SLICE_WORK)/logs/asap7/sge_slice/eco/6_eco_report_$${variant}_$$mode.log; \
	done; done

# ----------------------------------------------------------------------------
# Timing views for the top
# ----------------------------------------------------------------------------

# Each corner is written in its own session, so that the fast view never
# takes the slow corner's clock-to-output. The views for the top come from
# the routed slice. Views of the placed slice, with the planned insertion
# delay as ideal latency, let CI time the top without routing the slice.
# The views are rewritten only when the stage they come from, the script or
# the SDC has changed, so that the top does not restart on a rewrite.
# $(1) source stage, $(2) folder, $(3) stamp of the source stage, $(4) flow
# command (the back-end one if empty)
define slice_views
	@mkdir -p $(2)
	@stamp=$$(cat $(SLICE_STAMPS)/$(3).sha flow/common/write_abstract.tcl flow/common/lef_outline.tcl constraints/sge_slice.sdc | sha256sum | cut -d' ' -f1); \
	if [ "$$stamp" = "$$(cat $(2)/views.sha 2>/dev/null)" ] && [ -f $(2)/sge_slice_typical.lib ]; then \
	    echo "slice views in $(2): source unchanged, views kept"; \
	else \
	    rm -f $(2)/*.ok $(2)/views.sha; \
	    for corner in slow typical fast; do \
	        $(or $(4),$(SLICE_BACK_ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_abstract.tcl \
	            RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(1) \
	            ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CURDIR)/$(2) \
	            ABSTRACT_SDC=$(CURDIR)/constraints/sge_slice.sdc || exit 1; \
	        test -f $(2)/$$corner.ok || { echo "slice views: $$corner view failed"; exit 1; }; \
	    done; \
	    echo $$stamp > $(2)/views.sha; \
	fi
endef

slice-abstract: slice-finish
	$(call slice_views,6_final,$(SLICE_WORK)/abstract,finish)

slice-abstract-eco: slice-eco
	$(call slice_views,6_final,$(SLICE_WORK)/abstract_eco,eco,$(SLICE_ECO_ORFS))

slice-views-placed: slice-place
	$(call slice_views,3_place,$(SLICE_WORK)/abstract_placed,place)

slice-views-grt: slice-grt
	$(call slice_views,5_1_grt,$(SLICE_WORK)/abstract_grt,grt)

# ----------------------------------------------------------------------------
# Reports and CI
# ----------------------------------------------------------------------------

slice-report: slice-place
	@rm -f $(SLICE_WORK)/reports/timing.ok
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_report REPORT_STAGE=3_place REPORT_DIR=$(CURDIR)/$(SLICE_WORK)/reports
	@test -f $(SLICE_WORK)/reports/timing.ok || { echo "slice-report: timing report failed"; exit 1; }

# Synthesis, floorplan and global placement, then the checks on every SDC.
slice-ci: slice-gpl
	@rm -rf $(SLICE_WORK)/ci
	@mkdir -p $(SLICE_WORK)/ci
	@for sdc in sge_slice sge_slice_func sge_slice_shift; do \
	    free=$$( [ $$sdc = sge_slice_shift ] && echo test_mode || true ); \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	        RUN_LOG_NAME_STEM=ci_$$sdc CHECK_STAGE=3_3_place_gp CHECK_FREE_PORTS="$$free" \
	        CHECK_SDC=$(CURDIR)/constraints/$$sdc.sdc CHECK_DIR=$(CURDIR)/$(SLICE_WORK)/ci || exit 1; \
	    test -f $(SLICE_WORK)/ci/$$sdc.ok || { echo "slice-ci: checks failed with $$sdc.sdc"; exit 1; }; \
	done
	@echo "slice-ci: all checks passed"
