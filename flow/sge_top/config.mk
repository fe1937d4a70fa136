# =============================================================================
# config.mk: ORFS settings of the sge_top level
# =============================================================================

export DESIGN_NAME     = sge_top
export DESIGN_NICKNAME = sge_top
export PLATFORM        = asap7

SGE_ROOT            := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SGE_TOP_FLOW  = $(SGE_ROOT)/flow/sge_top
COMMON               = $(SGE_ROOT)/flow/common

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The slices are hardened apart, so only the top's own units are read. The
# slice Liberty makes sge_slice a black box.
TOP_UNITS = sge_clock_gate sge_sync sge_reset_sync sge_cmd_queue sge_index_unit \
            sge_dist_xbar sge_store_sort sge_issue_alloc sge_out_xbar sge_emit_rows \
            sge_emit sge_ring sge_top

export VERILOG_FILES      = $(foreach unit,$(TOP_UNITS),$(SGE_ROOT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SGE_ROOT)/constraints/sge_top.sdc

# The SDC takes its period from a variable, so ABC gets it here.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------

# Published by the slice flow's slice-abstract-eco target. SGE_SLICE_VIEWS
# on the command line points at other views of the same names.
export SGE_SLICE_VIEWS ?= $(SGE_ROOT)/build/flow/sge_slice/abstract_eco
export SGE_SLICE_LEF    = $(SGE_SLICE_VIEWS)/sge_slice.lef

export ADDITIONAL_LEFS += $(SGE_SLICE_LEF)
export ADDITIONAL_LIBS += $(SGE_SLICE_VIEWS)/sge_slice_slow.lib

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SGE_SLICE_VIEWS)/sge_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SGE_SLICE_VIEWS)/sge_slice_fast.lib

# The same list as the slice. Scan flops and clock gates stay usable, and
# the flops without a scan twin are barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Units keep their names, so placement can find them by query.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline inputs in um, derived in the floorplan document. The die follows
# from these and the slice LEF.
export SGE_CHANNEL   = 5.0
export SGE_SOUTH_GAP = 4.32
export SGE_STRIP     = 75.0
export SGE_MARGIN    = 1.296

SGE_OUTLINE       = tclsh $(SGE_TOP_FLOW)/outline.tcl
SGE_OUTLINE_ARGS  = $(SGE_SLICE_LEF) $(SGE_CHANNEL) $(SGE_SOUTH_GAP) $(SGE_STRIP) $(SGE_MARGIN)
export DIE_AREA  := $(shell $(SGE_OUTLINE) die  $(SGE_OUTLINE_ARGS))
export CORE_AREA := $(shell $(SGE_OUTLINE) core $(SGE_OUTLINE_ARGS))

export POST_FLOORPLAN_TCL   = $(COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(SGE_TOP_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(SGE_TOP_FLOW)/pins.tcl
export PDN_TCL              = $(SGE_TOP_FLOW)/pdn.tcl

# Rows are cut 2.7 um either side of a slice, which clears the 5.184 um
# channels, and 1.08 um above and below, which leaves ten rows in the south
# gap for the bank port buffers.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The strip's horizontal tracks (M2, M4 and M6; the slices close them below)
# run out at the centre, where every slice meets the allocator, the emitter
# and the crossbars. At 0.55 global routing kept 7,979 overflows there, and
# spreading the emitter alone made it worse (10,412), so every unit is
# placed at 0.40, which routed with 39 overflows after five rounds.
export PLACE_DENSITY         = 0.40
export PRE_GLOBAL_PLACE_TCL  = $(SGE_TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(SGE_TOP_FLOW)/global_place.tcl
export POST_RESIZE_TCL       = $(SGE_TOP_FLOW)/resize.tcl

# The placer's routability mode inflated the strip's cells by 170% and then
# 267% and diverged both times (GPL-0307). The strip is sized for its wiring
# in the floorplan document, and global routing judges it, so placement is
# driven by timing and wire length only.
export GPL_ROUTABILITY_DRIVEN = 0

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Electrical repair after placement and after global routing works to 85% of
# the slew and capacitance limits, since the routed top of r16 had 10,953
# slew pins that its repairs had read as clean.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 15

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(SGE_TOP_FLOW)/layer_rc.tcl
