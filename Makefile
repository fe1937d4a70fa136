# ============================================================================
# Makefile: build, check and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        := build
PYTHON       ?= python3
SIGNOFF      ?= signoff

SLICE_PLACED := $(BUILD)/flow/sge_slice/results/asap7/sge_slice/base/3_place.odb
TOP_PLACED   := $(BUILD)/flow/sge_top/results/asap7/sge_top/base/3_place.odb
TOP_SYNTH    := $(BUILD)/flow/sge_top/results/asap7/sge_top/base/1_2_yosys.v

.PHONY: help ci lock bench-top bench-slice early-slice early-top model perf refmodel xprop picture picture-slice picture-top \
        signoff signoff-slice signoff-top signoff-top-eco bumps scan-sim vt-check routed-check clock-check flat-timing

help:
	@echo "make ci            checks run on every landing"
	@echo "make model         Murphi models of the hazard protocol"
	@echo "make perf          throughput model"
	@echo "make slice-place   slice to placement"
	@echo "make top-place     top to placement"

include flow/sge_slice.mk
include flow/sge_top.mk

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi check

perf:
	$(PYTHON) model/sge_perf.py

refmodel:
	$(PYTHON) model/sge_ref.py --self-test

xprop:
	scripts/run_xprop.sh

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The register files have no layout in the stream, so their LEFs give the
# outlines that are drawn.
PICTURE_LEFS := $(foreach name,fakeregfile_64x64 fakeregfile_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
SLICE_GDS    := $(BUILD)/flow/sge_slice/results/asap7/sge_slice/eco/6_final.gds
TOP_GDS      := $(BUILD)/flow/sge_top/results/asap7/sge_top/eco/6_final.gds

picture: picture-slice picture-top

# doc/slice_layout.png is generated here from the routed slice
picture-slice: slice-eco
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(SLICE_GDS) $(PICTURE_LEFS) \
	    --out doc/slice_layout.png --width 400

# doc/top_layout.png is generated here from the routed top
picture-top: top-eco
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(TOP_GDS) $(PICTURE_LEFS) --supply-top M6 \
	    --out doc/top_layout.png --width 1000

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) run signoff/sge_top.toml --only lock --out $(BUILD)/signoff_lock

# CI's function groups: the bench, its coverage and its mutants
bench-top:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench_top

bench-slice:
	$(SIGNOFF) run signoff/sge_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench_slice

early-slice: slice-place
	$(SIGNOFF) run signoff/sge_slice.toml --early $(SLICE_PLACED) --out $(BUILD)/signoff_early_slice

# The top is not placed in CI, so its early run reads the synthesized netlist,
# timed against the views of the placed slice in a folder of its own.
early-top:
	$(MAKE) top-synth TOP_VIEWS=placed
	$(SIGNOFF) run signoff/sge_top.toml --early $(BUILD)/flow/sge_top_early/results/asap7/sge_top/base/1_2_yosys.v \
	    -D top=sge_top_early -D views=abstract_placed --out $(BUILD)/signoff_early_top

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks. The slice's run must be whole, because
# the top's levels check reads its report. It comes before the top's flow,
# so that the slice is signed off whatever becomes of the top.
signoff-slice: slice-eco
	$(SIGNOFF) run signoff/sge_slice.toml --out $(BUILD)/signoff/sge_slice

signoff-top: signoff-slice top-eco
	$(SIGNOFF) run signoff/sge_top.toml --out $(BUILD)/signoff/sge_top

# signoff/sge_top_bumps.toml is generated here from the routed top: the
# supply feed points under the planned bumps, for the top's drop analysis.
bumps: top-eco
	BUMP_ODB=$(TOP_FINAL) BUMP_TOML=signoff/sge_top_bumps.toml \
	    timeout 600 $(OPENROAD_CHECK) scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Own checks on the routed levels
# ----------------------------------------------------------------------------

# The final layout of each level is the one of its ECO round
SLICE_FINAL := $(BUILD)/flow/sge_slice/results/asap7/sge_slice/eco/6_final.odb
TOP_FINAL   := $(BUILD)/flow/sge_top/results/asap7/sge_top/eco/6_final.odb

scan-sim: slice-eco top-eco
	SCAN_SIM_DIR=$(BUILD)/scan_sim/slice scripts/scan_shift_sim.sh slice $(SLICE_FINAL)
	SCAN_SIM_DIR=$(BUILD)/scan_sim/top scripts/scan_shift_sim.sh top $(TOP_FINAL) $(SLICE_FINAL)

vt-check: slice-eco top-eco
	$(PYTHON) scripts/check_vt_share.py $(TOP_FINAL) $(SLICE_FINAL)

routed-check: slice-eco top-eco
	CHECK_ODB=$(SLICE_FINAL) timeout 600 $(OPENROAD_CHECK) scripts/check_routed.tcl
	CHECK_ODB=$(TOP_FINAL) timeout 600 $(OPENROAD_CHECK) scripts/check_routed.tcl

# A flat session holds all nine netlists and takes about 15 GB, so the
# corners run one after another. A time-out or a crash leaves no .ok file.
# Every corner is run and read, and the target fails at the end if any did.
STA_CHECK = timeout 5400 sta -no_init -no_splash -threads 4 -exit

clock-check: slice-eco top-eco
	@mkdir -p $(BUILD)/clockcheck
	@failed=0; for corner in slow typical fast; do \
	    CHECK_CORNER=$$corner $(STA_CHECK) scripts/clock_tree_check.tcl > $(BUILD)/clockcheck/clock_$$corner.log 2>&1 || failed=1; \
	    grep -h '^CLOCK_CHECK\|FAIL' $(BUILD)/clockcheck/clock_$$corner.log; \
	    test -f $(BUILD)/clockcheck/clock_sge_top_$$corner.ok || failed=1; \
	done; test $$failed = 0

flat-timing: slice-eco top-eco
	@mkdir -p $(BUILD)/flattiming
	@failed=0; for mode in func shift; do for corner in slow typical fast; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner $(STA_CHECK) scripts/flat_timing.tcl \
	        > $(BUILD)/flattiming/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^FLAT_TIMING\|FAIL' $(BUILD)/flattiming/flat_$${mode}_$$corner.log; \
	    test -f $(BUILD)/flattiming/flat_sge_top_$${mode}_$$corner.ok || failed=1; \
	done; done; test $$failed = 0

# The late-change revision after the base, with its own checks
signoff-top-eco: top-eco-late signoff-top
	$(SIGNOFF) run signoff/sge_top_eco.toml --out $(BUILD)/signoff/sge_top_eco
	$(MAKE) --no-print-directory eco-checks

# Every level to GDS, the sign-off command on each, and the own checks, in
# this order. A verdict of SIGNOFF FAIL exits 1 and stops make; make -k
# signoff goes on to every target whose prerequisites were made.
signoff: signoff-slice signoff-top scan-sim vt-check routed-check clock-check flat-timing signoff-top-eco

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------

TOP_ECO_LATE := $(BUILD)/flow/sge_top/results/asap7/sge_top/eco_late

# A top timed at the late change's budgets, with its store pins moved to the
# north edge: make whatif-top TOP_ODB=... [TOP_SPEF=...]. Without a SPEF the
# wires are estimated from placement and the clock is ideal, and the placed
# slice's view is read.
TOP_ODB      ?= $(TOP_PLACED)
TOP_SPEF     ?=
WHATIF_LABEL ?= $(notdir $(patsubst %/,%,$(dir $(TOP_ODB))))_$(basename $(notdir $(TOP_ODB)))
WHATIF_SLICE_LIB ?= $(BUILD)/flow/sge_slice/$(if $(TOP_SPEF),abstract_eco,abstract_placed)/sge_slice_slow.lib
WHATIF_SDC       ?= constraints/sge_top_func.sdc

whatif-top:
	@mkdir -p $(BUILD)/whatif
	WHATIF_ODB=$(TOP_ODB) WHATIF_SPEF=$(TOP_SPEF) WHATIF_SLICE_LIB=$(WHATIF_SLICE_LIB) WHATIF_SDC=$(WHATIF_SDC) \
	    WHATIF_DIR=$(BUILD)/whatif WHATIF_LABEL=$(WHATIF_LABEL) \
	    timeout 1800 $(OPENROAD_CHECK) scripts/whatif_late_change.tcl > $(BUILD)/whatif/$(WHATIF_LABEL).log 2>&1 || true
	@grep -v '^\[' $(BUILD)/whatif/$(WHATIF_LABEL).log | grep -h '^whatif\|^WHATIF\|^group\|^[a-z_]*  *[a-z]*put \|misses at' || true
	@test -f $(BUILD)/whatif/whatif_$(WHATIF_LABEL).ok || { echo "whatif-top: FAIL, see $(BUILD)/whatif/$(WHATIF_LABEL).log"; exit 1; }

# Own checks of the ECO revision against the routed base: cells added or
# moved, store pins in the north-east stretch, and clock insertion and skew
# at every corner. The clock runs of both revisions judge only the change,
# since clock-check holds the base to the limits.
ECO_CHECKS := $(BUILD)/eco_checks

.PHONY: whatif-top eco-checks eco-cell-check eco-pin-check eco-clock-check pin-order handoff handoff-views

eco-cell-check:
	@mkdir -p $(ECO_CHECKS)
	ECO_BASE_ODB=$(TOP_FINAL) ECO_ODB=$(TOP_ECO_LATE)/6_final.odb CHECK_DIR=$(ECO_CHECKS) \
	    timeout 900 $(OPENROAD_CHECK) scripts/eco_cell_changes.tcl

eco-pin-check:
	@mkdir -p $(ECO_CHECKS)
	CHECK_ODB=$(TOP_ECO_LATE)/6_final.odb CHECK_DIR=$(ECO_CHECKS) \
	    timeout 600 $(OPENROAD_CHECK) scripts/check_store_pins.tcl

eco-clock-check:
	@for revision in base eco_late; do \
	    mkdir -p $(BUILD)/clockcheck_eco/$$revision; \
	    results=$(BUILD)/flow/sge_top/results/asap7/sge_top/$$( [ $$revision = base ] && echo eco || echo eco_late ); \
	    sdc=constraints/sge_top$$( [ $$revision = eco_late ] && echo _eco || true )_func.sdc; \
	    for corner in slow typical fast; do \
	        CHECK_CORNER=$$corner TOP_NETLIST=$$results/6_final.v TOP_SPEF=$$results/6_final.spef \
	            CHECK_SDC=$$sdc CHECK_DIR=$(BUILD)/clockcheck_eco/$$revision \
	            $(STA_CHECK) scripts/clock_tree_check.tcl > $(BUILD)/clockcheck_eco/$$revision/clock_$$corner.log 2>&1 || true; \
	    done; \
	done
	tclsh scripts/eco_clock_compare.tcl $(BUILD)/clockcheck_eco/base $(BUILD)/clockcheck_eco/eco_late

eco-checks: eco-cell-check eco-pin-check eco-clock-check

# ----------------------------------------------------------------------------
# Pin order and hand-off views
# ----------------------------------------------------------------------------

# doc/pins/*.csv are generated here from the routed databases, one file for
# the slice and one for each top revision.
PIN_DIR          ?= doc/pins
PIN_SLICE_ODB    ?= $(SLICE_FINAL)
PIN_TOP_BASE_ODB ?= $(TOP_FINAL)
PIN_TOP_ECO_ODB  ?= $(TOP_ECO_LATE)/6_final.odb

pin-order:
	PIN_ODB=$(PIN_SLICE_ODB) PIN_OUT=$(PIN_DIR)/sge_slice.csv PIN_REVISION="both revisions" \
	    timeout 600 $(OPENROAD_CHECK) scripts/pin_order.tcl
	PIN_ODB=$(PIN_TOP_BASE_ODB) PIN_OUT=$(PIN_DIR)/sge_top_base.csv PIN_REVISION="base revision" \
	    timeout 600 $(OPENROAD_CHECK) scripts/pin_order.tcl
	PIN_ODB=$(PIN_TOP_ECO_ODB) PIN_OUT=$(PIN_DIR)/sge_top_eco_late.csv PIN_REVISION="late-change revision" \
	    timeout 600 $(OPENROAD_CHECK) scripts/pin_order.tcl

# GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF per corner and the
# SDC of each mode, for the slice and both top revisions, in build/handoff.
# Each corner's view is written in a session of its own.
HANDOFF_DIR          ?= $(BUILD)/handoff
HANDOFF_REVISIONS    ?= base eco_late
HANDOFF_SLICE_ODB    ?= $(SLICE_FINAL)
HANDOFF_TOP_BASE_ODB ?= $(TOP_FINAL)
HANDOFF_TOP_ECO_ODB  ?= $(TOP_ECO_LATE)/6_final.odb

handoff: slice-eco top-eco
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REVISIONS="$(HANDOFF_REVISIONS)" HANDOFF_SLICE_ODB=$(HANDOFF_SLICE_ODB) \
	    HANDOFF_TOP_BASE_ODB=$(HANDOFF_TOP_BASE_ODB) HANDOFF_TOP_ECO_ODB=$(HANDOFF_TOP_ECO_ODB) \
	    OPENROAD_CHECK="$(OPENROAD_CHECK)" scripts/handoff.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: refmodel xprop bench-top bench-slice slice-ci early-slice slice-check early-top
