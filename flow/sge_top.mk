# =============================================================================
# sge_top.mk: top-level flow targets
# =============================================================================

TOP_RESULTS = $(TOP_WORK)/results/asap7/sge_top/base
TOP_REPORTS = $(TOP_WORK)/reports/own
TOP_CONFIG  = flow/sge_top/config.mk

# Synthesis, floorplan and placement read the placed slice's views, whose
# clock carries the planned 280 ps slice insertion as ideal latency, so that
# the top is placed against a fixed reference. Views with the slice's built
# tree make every slice output look late against the top's ideal clock: the
# top placed on them at -540 ps, against -54 ps on the placed views, because
# timing-driven placement chased those outputs.
TOP_FRONT_VIEWS = build/flow/sge_slice/abstract_placed

# The stages from the tree to the finished top read the globally routed
# slice's views (TOP_VIEWS=grt, the default): its built tree, with wires
# estimated from its placement. The top's base layout is made against that
# one set of views, and its tree and routing can start while the slice is
# in detailed routing. The top's ECO round and the late change read the
# views of the routed slice after its ECO round, and the round repairs the
# finished top against them; the sign-off reads the same views.
#
# TOP_VIEWS=routed builds the base from the tree on against the routed
# slice's views instead. On the RTL of record (commit 5a00ca6) that tree
# leaves the first global route with a total overflow of 65, above the
# stage's limit of 10, where the base on the globally routed slice's views
# had none (r39), so that the global-route stage failed. That run was of
# commit 8de1f3d from a clean checkout. TOP_VIEWS=placed is CI's
# early top, in a work folder of its own.
TOP_VIEWS       ?= grt
TOP_VIEW_NAME    = $(if $(filter placed,$(TOP_VIEWS)),abstract_placed,$(if $(filter grt,$(TOP_VIEWS)),abstract_grt,abstract_eco))
TOP_VIEW_DIR     = build/flow/sge_slice/$(TOP_VIEW_NAME)
TOP_VIEW_TARGET  = $(if $(filter placed,$(TOP_VIEWS)),slice-views-placed,$(if $(filter grt,$(TOP_VIEWS)),slice-views-grt,slice-abstract-eco))
TOP_WORK         = build/flow/sge_top$(if $(filter placed,$(TOP_VIEWS)),_early)

# The views of the routed slice after its ECO round, for the top's ECO
# round, the late change and the sign-off
TOP_FINAL_VIEW_DIR = build/flow/sge_slice/abstract_eco

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
           SGE_SLICE_VIEWS=$(abspath $(TOP_FRONT_VIEWS)) NUM_CORES=4

OPENROAD_CHECK = openroad -no_init -no_splash -threads 4 -exit

# The stages after placement read the back-end settings on eight threads,
# and the slice views whose clock pin carries the slice's built tree, for
# the tree builder: TOP_BACK_ORFS those of TOP_VIEWS, TOP_FINAL_ORFS those
# of the routed slice after its ECO round.
TOP_BACKEND    = flow/sge_top/backend.mk
top_back_orfs  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(TOP_BACKEND) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
                 SGE_SLICE_VIEWS=$(abspath $(1)) NUM_CORES=8
TOP_BACK_ORFS  = $(call top_back_orfs,$(TOP_VIEW_DIR))
TOP_FINAL_ORFS = $(call top_back_orfs,$(TOP_FINAL_VIEW_DIR))

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-gpl top-place top-report top-ci top-check slice-check

top-synth: slice-views-placed
	$(TOP_ORFS) synth

# ORFS reruns a stage only when a file it reads is newer, not when config.mk
# or a hook changes. A stage's results are removed when the hash of its
# inputs differs from the one recorded at its last run.
TOP_FLOOR_INPUTS = $(TOP_CONFIG) $(TOP_FRONT_VIEWS)/sge_slice.lef flow/common/scan_swap.tcl \
                   $(addprefix flow/sge_top/,outline.tcl slices.tcl pins.tcl pdn.tcl)
TOP_PLACE_INPUTS = $(TOP_CONFIG) $(addprefix $(TOP_FRONT_VIEWS)/,sge_slice_slow.lib sge_slice_fast.lib) \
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

# Each later stage keeps its results while the hash of its inputs and of the
# stage before it is unchanged.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) outputs, $(5) ORFS steps,
# $(6) command in place of the back-end flow, $(7) results folder
define top_stage
	@mkdir -p $(TOP_WORK)/stamps
	@set -e; \
	hash() { { cat $(TOP_WORK)/stamps/$(2).sha 2>/dev/null || true; sha256sum $(3); } | sha256sum | cut -d' ' -f1; }; \
	stamp=$$(hash); \
	present=1; \
	for output in $(4); do [ -f $(or $(7),$(TOP_RESULTS))/$$output ] || present=0; done; \
	if [ $$present = 1 ] && [ "$$stamp" = "$$(cat $(TOP_WORK)/stamps/$(1).sha 2>/dev/null)" ]; then \
	    echo "top $(1): inputs unchanged, outputs kept"; \
	    for output in $(4); do touch $(or $(7),$(TOP_RESULTS))/$$output; done; \
	else \
	    rm -f $(TOP_WORK)/stamps/$(1).sha; \
	    for output in $(4); do rm -f $(or $(7),$(TOP_RESULTS))/$$output; done; \
	    start=$$(date +%s); \
	    $(or $(6),$(TOP_BACK_ORFS)) $(5); \
	    echo "top $(1): $$(( $$(date +%s) - start )) s"; \
	    if [ "$$(hash)" = "$$stamp" ]; then echo $$stamp > $(TOP_WORK)/stamps/$(1).sha; \
	    else echo "top $(1): inputs changed during the run, no stamp written"; fi; \
	fi
endef

TOP_CTS_INPUTS    = $(TOP_BACKEND) flow/sge_top/post_cts.tcl flow/sge_top/clock_balance.tcl flow/sge_top/spares.tcl \
                    flow/sge_top/scan_reorder_top.tcl \
                    flow/common/clock_wire.tcl \
                    constraints/sge_top.sdc $(TOP_RESULTS)/3_place.odb \
                    $(addprefix $(TOP_VIEW_DIR)/,sge_slice_slow.lib sge_slice_fast.lib)
TOP_CTS_OUTPUTS   = 4_1_cts.odb 4_cts.odb 4_cts.sdc
TOP_GRT_OUTPUTS   = 5_1_grt.odb 5_1_grt.sdc route.guide
TOP_ROUTE_OUTPUTS = 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
TOP_FINISH_OUTPUTS = 6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb 6_final.v \
                     6_final.def 6_final.spef 6_final.gds

.PHONY: top-cts top-grt top-route top-finish

top-cts: top-place $(TOP_VIEW_TARGET)
	$(call top_stage,cts,place,$(TOP_CTS_INPUTS),$(TOP_CTS_OUTPUTS),do-4_1_cts do-4_cts)

TOP_GRT_INPUTS = $(TOP_BACKEND) $(addprefix flow/sge_top/,fastroute.tcl global_route.tcl grt_overflow.tcl)

# The flow's global-route script stops on any overflow left (global_route.tcl
# gives the reason), so the top runs its own, which writes grt.ok when done.
# The two commands are separated by ';', so that the shell's -e stops the
# stage, with no stamp written, when either fails.
top-grt: top-cts
	$(call top_stage,grt,cts,$(TOP_GRT_INPUTS),$(TOP_GRT_OUTPUTS),run RUN_SCRIPT=$(CURDIR)/flow/sge_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt; test -f $(TOP_WORK)/reports/asap7/sge_top/base/grt.ok)

# Detailed routing runs on twelve threads after the slice's ECO round: the
# detailed route of each level peaks near 25 GB, so under make -j the two
# do not run side by side, and the finish stage merges the slice's GDS.
# pre_route.tcl narrows the slice trunk's rule on M4 and M5 before it (the
# reason is in the script).
top-route: top-grt slice-eco
	$(call top_stage,route,grt,$(TOP_BACKEND) flow/sge_top/pre_route.tcl,$(TOP_ROUTE_OUTPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=12 PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/sge_top/pre_route.tcl)

top-finish: top-route
	$(call top_stage,finish,route,$(TOP_BACKEND) build/flow/sge_slice/results/asap7/sge_slice/eco/6_final.gds,$(TOP_FINISH_OUTPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# -----------------------------------------------------------------------------
# ECO round
# -----------------------------------------------------------------------------

# The round reads the finished top and writes 6_1_fill of the eco variant,
# from which the flow's steps write its final database, SPEF and GDS. Its
# detailed route runs on twelve threads like the base route's, since
# nothing else of the flow runs beside it (about 24 GB).
#
# The round reads the views of the routed slice after its ECO round, which
# are inputs of the round. A slice change that keeps its LEF can be taken
# by the round alone: make top-eco TOP_ECO_BASE=X.odb, with X.spef beside
# it, repairs a routed top built on earlier views against the current ones.
# That database and the slice's GDS are then inputs of the round too.
#
# The round's repair and its detailed route run in two sessions (eco.tcl
# gives the reason). make top-eco TOP_ECO_ROUTE_ONLY=1 runs the route
# session alone, from the legalized database of the same inputs.
TOP_ECO_BASE    ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sge_top/eco
TOP_ECO_ORFS    = $(TOP_FINAL_ORFS) FLOW_VARIANT=eco NUM_CORES=12
TOP_ECO_INPUTS  = $(TOP_BACKEND) flow/sge_top/eco.tcl flow/common/vt_swap.tcl flow/sge_top/fastroute.tcl constraints/sge_top.sdc \
                  $(addprefix $(TOP_FINAL_VIEW_DIR)/,sge_slice.lef sge_slice_slow.lib sge_slice_typical.lib sge_slice_fast.lib) \
                  $(if $(filter $(TOP_RESULTS)/6_final.odb,$(TOP_ECO_BASE)),,$(TOP_ECO_BASE) \
                  build/flow/sge_slice/results/asap7/sge_slice/eco/6_final.gds)
TOP_ECO_SESSION = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sge_top/eco.tcl ECO_SOURCE=$(abspath $(TOP_ECO_BASE))
TOP_ECO_RUN     = $(if $(TOP_ECO_ROUTE_ONLY),,$(TOP_ECO_SESSION) RUN_LOG_NAME_STEM=6_eco;) \
                  $(TOP_ECO_SESSION) RUN_LOG_NAME_STEM=6_eco_route ECO_ROUTE_ONLY=1; \
                  $(TOP_ECO_ORFS)

.PHONY: top-eco top-eco-report

top-eco: $(if $(filter $(TOP_RESULTS)/6_final.odb,$(TOP_ECO_BASE)),top-finish,$(TOP_ECO_BASE)) slice-abstract-eco
	$(call top_stage,eco,finish,$(TOP_ECO_INPUTS),$(TOP_FINISH_OUTPUTS),do-6_final.sdc do-6_report do-gds,$(TOP_ECO_RUN),$(TOP_ECO_RESULTS))

# Each sign-off mode timed alone on the finished top, before and after the
# round
top-eco-report: top-eco
	@for variant in base eco; do for mode in func shift; do \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sge_top/eco.tcl \
	        RUN_LOG_NAME_STEM=6_eco_report_$${variant}_$$mode \
	        ECO_REPORT_ODB=$(CURDIR)/$(TOP_WORK)/results/asap7/sge_top/$$variant/6_final.odb \
	        ECO_REPORT_SDC=$(CURDIR)/constraints/sge_top_$$mode.sdc > /dev/null || exit 1; \
	    grep -h '^top_eco:' $(TOP_WORK)/logs/asap7/sge_top/eco/6_eco_report_$${variant}_$$mode.log; \
	done; done

# -----------------------------------------------------------------------------
# Late change
# -----------------------------------------------------------------------------

# The late change is an ECO on the routed base of record (the layout of the
# top's ECO round), which another routed top can stand in for: make
# top-eco-late TOP_ECO_LATE_BASE=X.odb, with X.spef beside it. The stage
# writes 6_1_fill of the eco_late variant, and the flow's steps write its
# final database, SPEF and GDS from it.
TOP_ECO_LATE_BASE    ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO_LATE_RESULTS  = $(TOP_WORK)/results/asap7/sge_top/eco_late
TOP_ECO_LATE_ORFS     = $(TOP_FINAL_ORFS) FLOW_VARIANT=eco_late NUM_CORES=3
TOP_ECO_LATE_INPUTS   = $(TOP_BACKEND) flow/sge_top/eco_late.tcl flow/sge_top/fastroute.tcl \
                        $(addprefix constraints/,sge_top_eco_func.sdc sge_top_func.sdc sge_top.sdc) \
                        $(TOP_ECO_LATE_BASE)

# Repair and global routing run on three threads and the detailed router on
# four. The router waits for 28 GB of free memory, since it peaks at 21 GB
# on the top.
TOP_ECO_LATE_RUN      = $(TOP_ECO_LATE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sge_top/eco_late.tcl \
                        RUN_LOG_NAME_STEM=6_eco_late ECO_SOURCE=$(abspath $(TOP_ECO_LATE_BASE)) \
                        ECO_SDC=$(CURDIR)/constraints/sge_top_eco_func.sdc ECO_ROUTE_FREE_GB=28; \
                        grep -q '^eco_late: step finish' $(TOP_WORK)/logs/asap7/sge_top/eco_late/6_eco_late.log; \
                        $(TOP_ECO_LATE_ORFS)

.PHONY: top-eco-late

top-eco-late: $(if $(filter $(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_LATE_BASE)),top-eco,$(TOP_ECO_LATE_BASE))
	$(call top_stage,eco_late,eco,$(TOP_ECO_LATE_INPUTS),$(TOP_FINISH_OUTPUTS),do-6_final.sdc do-6_report do-gds,$(TOP_ECO_LATE_RUN),$(TOP_ECO_LATE_RESULTS))

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

top-report: top-place
	@rm -f $(TOP_REPORTS)/timing.ok
	@for sdc in "" $(CURDIR)/constraints/sge_top_func.sdc; do \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl REPORT_SDC="$$sdc" \
	        RUN_LOG_NAME_STEM=timing_report REPORT_STAGE=3_place REPORT_DIR=$(CURDIR)/$(TOP_REPORTS) || exit 1; \
	    test -f $(TOP_REPORTS)/timing.ok || { echo "top-report: timing report failed"; exit 1; }; \
	    rm -f $(TOP_REPORTS)/timing.ok; \
	done

# Nets that cross each vertical cut line of the placed top, in all and per
# unit, every 25 um (design review C8). CROSS_ODB names another database.
CROSS_ODB ?= $(TOP_RESULTS)/3_place.odb

.PHONY: strip-crossings
strip-crossings:
	@mkdir -p $(TOP_REPORTS)
	CHECK_ODB=$(CROSS_ODB) timeout 900 $(OPENROAD_CHECK) scripts/strip_crossings.tcl > $(TOP_REPORTS)/strip_crossings.txt
	@grep '^crossings:' $(TOP_REPORTS)/strip_crossings.txt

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

# Listed miss (runs/r35): the mends of r35 and the hold delay of the slice's
# input budgets place the slice above its planned utilization band.
slice-check: slice-place
	CHECK_ODB=build/flow/sge_slice/results/asap7/sge_slice/base/3_place.odb \
	    CHECK_CONFIG=flow/sge_slice/config.mk CHECK_LISTED=utilization \
	    timeout 600 $(OPENROAD_CHECK) scripts/check_floorplan.tcl
