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

.PHONY: help ci lock bench-top bench-slice early-slice early-top model perf refmodel xprop picture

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

# doc/slice_placed.png is generated here from the placed slice
picture: slice-place
	PICTURE_ODB=$(SLICE_PLACED) PICTURE_PNG=$(BUILD)/slice_placed_full.png PICTURE_WIDTH=400 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON) scripts/shrink_png.py $(BUILD)/slice_placed_full.png doc/slice_placed.png

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) run signoff/sge_top.toml --only lock --out $(BUILD)/signoff_lock

bench-top:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top

bench-slice:
	$(SIGNOFF) run signoff/sge_slice.toml --only lock,design,bench --out $(BUILD)/signoff_bench_slice

early-slice: slice-place
	$(SIGNOFF) run signoff/sge_slice.toml --early $(SLICE_PLACED) --out $(BUILD)/signoff_early_slice

# The top is not placed in CI, so its early run reads the synthesized netlist.
# It stays out of make ci until the slice abstract has a typical view, which
# sign-off needs for the TT corner.
early-top: top-synth
	$(SIGNOFF) run signoff/sge_top.toml --early $(TOP_SYNTH) --out $(BUILD)/signoff_early_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: refmodel xprop bench-top bench-slice slice-ci early-slice slice-check
