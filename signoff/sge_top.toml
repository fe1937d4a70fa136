# ============================================================================
# sge_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/sge_top.limits.toml"
design  = "designs/sge_top.json"
patience = 4

[files]
synth = "build/flow/sge_top/results/asap7/sge_top/base/1_2_yosys.v"
odb   = "build/flow/sge_top/results/asap7/sge_top/base/6_final.odb"
gds   = "build/flow/sge_top/results/asap7/sge_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sge_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name   = "sge_slice"
lef    = "build/flow/sge_slice/abstract/sge_slice.lef"
gds    = "build/flow/sge_slice/results/asap7/sge_slice/base/6_final.gds"
lib    = { slow = "build/flow/sge_slice/abstract/sge_slice_slow.lib", typical = "build/flow/sge_slice/abstract/sge_slice_typical.lib", fast = "build/flow/sge_slice/abstract/sge_slice_fast.lib" }
report = "build/signoff/sge_slice/report.json"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n", "rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own clock"

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location after placement"
