include = "signoff/jerome_wfs.limits.toml"
design = "eco/eco2.json"
patience = 4

[vars]
synth_dir = "build/synth"
flow_dir = "build/flow"

[files]
synth = "$synth_dir/jerome_wfs.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/jerome_wfs.gds"

[[mode]]
name = "func"
sdc = ["constraints/jerome_wfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jerome_wfs_shift.sdc"]

[power]
workload = "test=workload +ring_ns=40"
from_ns = "frames_start_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack_toggle", "u_ring_bridge.req_toggle"]
reason = "the ring bridge's request and acknowledge toggles, each through a two-flop synchronizer and two delay flops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_ring.stage1", "u_reset_ring.stage2"]
reason = "the ring reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2", "u_reset_ring.stage2"]
reason = "each domain's reset level, synchronized into the other domain, where it clears that domain's half of the ring bridge; in the ring half it also ends, with ERROR, a request whose start meets it low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write", "u_ring_bridge.held_addr", "u_ring_bridge.held_wdata"]
reason = "the request held by the ring half, taken by the core half only when the request toggle has changed after four flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.resp_error", "u_ring_bridge.resp_rdata"]
reason = "the response held by the core half, taken by the ring half only when the acknowledge toggle has changed after four flops"

# outline fixed at RTL freeze, from the frozen netlist at 62% starting utilization
[[goal]]
figure = "core_width_um"
min = 3140.15
max = 3140.17

[[goal]]
figure = "core_height_um"
min = 1969.37
max = 1969.39

[[goal]]
figure = "die_width_um"
min = 3160.31
max = 3160.33

[[goal]]
figure = "die_height_um"
min = 1992.05
max = 1992.07

# TopMetal2 is left to the chip
[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
