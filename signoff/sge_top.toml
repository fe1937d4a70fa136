# ============================================================================
# sge_top.toml: sign-off configuration of the top level
# ============================================================================

# The supply feed points under the planned bumps come from make bumps
include = ["signoff/sge_top.limits.toml", "signoff/sge_top_bumps.toml"]
design  = "designs/sge_top.json"
patience = 4

# CI times the top against the views of the placed slice:
# -D top=sge_top_early -D views=abstract_placed. The finished top before
# its ECO round is judged with -D variant=base.
[vars]
top     = "sge_top"
views   = "abstract_eco"
variant = "eco"

[files]
synth = "build/flow/$top/results/asap7/sge_top/base/1_2_yosys.v"
odb   = "build/flow/$top/results/asap7/sge_top/$variant/6_final.odb"
gds   = "build/flow/$top/results/asap7/sge_top/$variant/6_final.gds"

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

[[allow]]
what   = "unread_input"
names  = ["cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
          "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]",
          "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]",
          "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]",
          "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved descriptor field, ignored by the interface's definition"

[[allow]]
what   = "unread_input"
names  = ["st_addr[0]", "st_addr[1]", "st_addr[32]", "st_addr[33]"]
reason = "stores are checked against loads by word, so the two byte-offset bits of each store address are not used"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n", "rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own clock"

[[crossing]]
scheme = "reset"
from   = ["slice_reset_n[0]"]
modes  = ["func"]
reason = "the core's synchronized reset, registered in clk, enters the ring's own reset synchronizer (u_ring.u_clk_reset_sync), so that the ring's copies are cleared at power-up and not by ring_rst_n alone; synthesis merges that register with the eight equal slice reset registers, so the netlist names it slice_reset_n[0]"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge", "u_ring.ctrl_enable"]
reason = "snapshot request and acknowledge, and the ring's enable, are levels held until the other side answers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot"]
to     = ["u_ring.copy_bank_refusals", "u_ring.copy_idle", "u_ring.copy_in_flight", "u_ring.copy_refetches",
          "u_ring.copy_store_hits", "u_ring.copy_vectors"]
reason = "the snapshot's clock gate is closed while the request is raised, and the ring side copies it only on the synchronized request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "a slice's scan input reaches only the scan multiplexer of its first chain flop, which scan_en holds on the functional input in this mode"

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location after placement"
