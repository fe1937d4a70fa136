# ============================================================================
# sge_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/sge_top.limits.toml"
design  = "designs/sge_top.json"
patience = 4

# CI times the top against the views of the placed slice:
# -D top=sge_top_early -D views=abstract_placed
[vars]
top   = "sge_top"
views = "abstract_eco"

[files]
synth = "build/flow/$top/results/asap7/sge_top/base/1_2_yosys.v"
odb   = "build/flow/$top/results/asap7/sge_top/base/6_final.odb"
gds   = "build/flow/$top/results/asap7/sge_top/base/6_final.gds"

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
lef    = "build/flow/sge_slice/$views/sge_slice.lef"
gds    = "build/flow/sge_slice/results/asap7/sge_slice/eco/6_final.gds"
lib    = { slow = "build/flow/sge_slice/$views/sge_slice_slow.lib", typical = "build/flow/sge_slice/$views/sge_slice_typical.lib", fast = "build/flow/sge_slice/$views/sge_slice_fast.lib" }
report = "build/signoff/sge_slice/report.json"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["bank_req_addr[0]", "bank_req_addr[1]", "bank_req_addr[32]", "bank_req_addr[33]",
          "bank_req_addr[64]", "bank_req_addr[65]", "bank_req_addr[96]", "bank_req_addr[97]",
          "bank_req_addr[128]", "bank_req_addr[129]", "bank_req_addr[160]", "bank_req_addr[161]",
          "bank_req_addr[192]", "bank_req_addr[193]", "bank_req_addr[224]", "bank_req_addr[225]"]
reason = "bank requests carry byte addresses of whole words, so the two low bits of each bank address are zero"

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
