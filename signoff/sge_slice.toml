# ============================================================================
# sge_slice.toml: sign-off configuration of the slice partition
# ============================================================================

include = "signoff/sge_slice.limits.toml"
design  = "designs/sge_slice.json"

[files]
synth = "build/flow/sge_slice/results/asap7/sge_slice/base/1_2_yosys.v"
odb   = "build/flow/sge_slice/results/asap7/sge_slice/eco/6_final.odb"
gds   = "build/flow/sge_slice/results/asap7/sge_slice/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sge_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The slice's budgets are the project's own, derived in the slice floorplan
# document: bank ports take the block's 410 ps plus 20 ps of top buffer and
# wire, strip ports leave the top 760 ps to cross the strip. The landing and
# bank inputs are set against the top's clock, which reaches the slice's
# registers after the top's mean: they change up to 100 ps before the
# slice's mean, the bank data arrive 60 ps early against the block's budget,
# and the crossbar's landing data well inside 600 ps.
[[timing.port]]
name      = ["bank_req_ready", "bank_rsp_*"]
input_ns  = [-0.1, 0.37]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["bank_req_valid", "bank_req_addr*"]
output_ns = [0.0, 0.43]
load_ff   = 8.0

[[timing.port]]
name      = ["land_*"]
input_ns  = [-0.1, 0.6]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.76]
output_ns = [0.0, 0.76]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The kit's models of the register files have other ports, so own models stand in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location after placement"
